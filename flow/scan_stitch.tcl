set block [ord::get_db_block]

# clock net back to its port through buffers, inverters and clock gates
proc clock_port { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      error "clock net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "cannot trace clock net [$net getName] through [$driver getName]"
    }
  }
}

# A chain runs up the west half of its flops and down the east half, so that
# both of its ends lie near the south edge.
proc chain_order { flops } {
  set by_x [lsort -real -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set up [lsort -real -increasing -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# tie cells and buffers left without loads
proc remove_dangling { net } {
  global block
  while { $net ne "NULL" } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" } {
      return
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# flops by clock domain
set domains [dict create clk {} s_axi_aclk {}]
set ports {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if { ![dict exists $ports $net_name] } {
    dict set ports $net_name [clock_port $clock_net]
  }
  set port [dict get $ports $net_name]
  if { ![dict exists $domains $port] } {
    error "[$inst getName] is clocked from $port"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Chains 0 to 14 share the clk flops in stripes from west to east, balanced to
# one flop. Chain 15 holds the clk_axi flops.
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
set chains {}
set start 0
for { set k 0 } { $k < 15 } { incr k } {
  set length [expr { $count / 15 + ($k < $count % 15 ? 1 : 0) }]
  lappend chains [chain_order [lrange $clk_flops $start [expr { $start + $length - 1 }]]]
  incr start $length
}
lappend chains [chain_order [dict get $domains s_axi_aclk]]

# stitch scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
puts $report "each flop shifts out the inverse of what it took in (QN only), listed from scan_in to scan_out"
for { set k 0 } { $k < 16 } { incr k } {
  set chain [lindex $chains $k]
  set clock [expr { $k < 15 ? "clk" : "clk_axi" }]
  puts $report "chain $k clock $clock length [llength $chain] scan_in\[$k\] scan_out\[$k\]"
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${k}_[$flop getId]"]
      $output connect $net
    }
    puts $report "  [$flop getName] [[$flop getMaster] getName]"
  }
  set port [$block findBTerm scan_out\[$k\]]
  set old_net [$port getNet]
  $port disconnect
  remove_dangling $old_net
  $port connect $net
}
close $report
puts "scan chains: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains s_axi_aclk]] on clk_axi"
