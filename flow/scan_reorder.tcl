set block [ord::get_db_block]
set chain_report $::env(BUILD_DIR)/reports/scan_chains.txt

# chains as stitched after placement
# A chain is traced from scan_in through buffers to the SI pin of each flop and on from its QN.
proc next_scan_pin { net } {
  set nets [list $net]
  set found {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $iterm]
      } elseif { [string match BUF* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    error "net [$net getName] reaches [llength $found] scan pins"
  }
  return [lindex $found 0]
}

set chains {}
set clocks {}
for { set k 0 } { $k < 16 } { incr k } {
  set flops {}
  lassign [next_scan_pin [[$block findBTerm scan_in\[$k\]] getNet]] kind pin
  while { $kind eq "flop" } {
    set flop [$pin getInst]
    lappend flops $flop
    if { [llength $flops] > 10000 } {
      error "chain $k does not end"
    }
    lassign [next_scan_pin [[$flop findITerm QN] getNet]] kind pin
  }
  if { [$pin getName] ne "scan_out\[$k\]" } {
    error "chain $k ends on [$pin getName]"
  }
  dict set chains $k $flops
  dict set clocks $k [expr { $k < 15 ? "clk" : "clk_axi" }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffers left without loads
proc remove_unloaded { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
    set driver [driver_of $net]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# order by clock leaf
# Each chain keeps its flops and its path over the die, but the flops of one clock leaf follow each
# other, so that a shift path crosses between leaves about once a leaf instead of at most flops.
# A leaf takes the mean position of its flops in the old order.
set report [open $chain_report w]
puts $report "each flop shifts out the inverse of what it took in (QN only), listed from scan_in to scan_out"
set crossings 0
dict for {k flops} $chains {
  set leaves [dict create]
  set index 0
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $index
    incr index
  }
  set ranked {}
  set index 0
  foreach flop $flops {
    set positions [dict get $leaves [[[$flop findITerm CLK] getNet] getName]]
    set rank [expr { double([tcl::mathop::+ {*}$positions]) / [llength $positions] }]
    lappend ranked [list $flop $rank $index]
    incr index
  }
  set order {}
  foreach entry [lsort -real -index 1 [lsort -integer -index 2 $ranked]] {
    lappend order [lindex $entry 0]
  }

  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_buffer [driver_of [[$block findBTerm scan_out\[$k\]] getNet]]
  if { $tail_buffer eq "" || ![string match BUF* [[$tail_buffer getMaster] getName]] } {
    error "scan_out\[$k\] has no output buffer"
  }
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }

  puts $report "chain $k clock [dict get $clocks $k] length [llength $order] scan_in\[$k\] scan_out\[$k\]"
  set net $head
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${k}_[$flop getId]"]
      $output connect $net
    }
    set clock_net [[$flop findITerm CLK] getNet]
    if { $previous ne "" && $clock_net ne $previous } {
      incr crossings
    }
    set previous $clock_net
    puts $report "  [$flop getName] [[$flop getMaster] getName]"
  }
  set tail_input [$tail_buffer findITerm A]
  set old_tail [$tail_input getNet]
  $tail_input disconnect
  $tail_input connect $net
  lappend old_nets $old_tail
  foreach old_net $old_nets {
    remove_unloaded $old_net
  }
}
close $report
puts "scan chains ordered by clock leaf, $crossings shift paths between leaves"
