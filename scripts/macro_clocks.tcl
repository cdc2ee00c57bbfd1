source [file join [file dirname [info script]] read_layout.tcl]

set path [expr { [info exists ::env(DB)] ? $::env(DB) : "build/jcu/7_final.odb" }]
set sdc [expr { [info exists ::env(SDC)] ? $::env(SDC) : "constraints/jcu_func.sdc" }]
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $path].spef" }]
set hold_limit 6.0

proc sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc driver { net } {
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "INPUT" } {
      return "port [$port getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net { inst } {
  set pin [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    error "[$inst getName] has no connected clock input"
  }
  return [$pin getNet]
}

proc describe { inst } {
  return "[$inst getName] ([[$inst getMaster] getName])"
}

proc macros { block } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 4 } {
    error "[llength $found] fakeram_256x128 instances in the database, 4 expected"
  }
  return [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $found]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc midpoint { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      error "no clock arrives at [get_full_name $pin]"
    }
  }
  return [expr { ($late + $early) / 2.0 }]
}

if { [info exists ::env(CORNER)] } {
  set corner $::env(CORNER)
  set passed 1
  if { [catch {
    set block [read_layout $path]
    set rams [macros $block]

    # libraries of the corner
    # fakeram_256x128 has a typical view only, so its hold time and clock pin load are the same at
    # both corners and the hold figure at the fast corner is an estimate.
    set process [dict get {slow SS fast FF} $corner]
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
      }
    }
    read_liberty $library_dir/fakeram_256x128.lib

    set ::clock_tree_built 1
    read_sdc $sdc

    # extracted parasitics
    if { ![file readable $spef] || [file mtime $spef] < [file mtime $path] } {
      error "no extracted parasitics at least as new as $path ($spef)"
    }
    read_spef $spef
    puts "parasitics: $spef"

    foreach inst $rams {
      set name [$inst getName]
      set label [string map {/ _} $name]
      set inputs [get_pins [list $name/addr_in* $name/wd_in* $name/ce_in $name/we_in]]
      if { [llength $inputs] != 138 } {
        error "$name has [llength $inputs] address, data and enable pins, 138 expected"
      }

      # launch flops
      set arrivals {}
      set flops {}
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -of_objects $start]
        if { $cell eq "" } {
          continue
        }
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
          continue
        }
        set flop [get_full_name $cell]
        if { $flop in $flops } {
          continue
        }
        lappend flops $flop
        lappend arrivals [midpoint [get_pins $flop/CLK]]
      }
      if { [llength $flops] == 0 } {
        error "no flop launches into $name"
      }
      set launch [mean $arrivals]
      set clock [midpoint [get_pins $name/clk]]
      puts [format "%-6s %-22s clock %6.1f ps, %4d launch flops %6.1f ps (%.1f to %.1f), difference %6.1f ps" \
        $corner $name $clock [llength $flops] $launch [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [expr { $clock - $launch }]]
      puts [format "FIGURE macro_clocks_%s_%s_clock_ps %.1f" $corner $label $clock]
      puts [format "FIGURE macro_clocks_%s_%s_launch_ps %.1f" $corner $label $launch]

      # hold into the macro
      if { $corner eq "fast" } {
        set worst ""
        foreach pin $inputs {
          set slack [get_property $pin slack_min]
          if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
            error "no hold check at [get_full_name $pin]"
          }
          if { $worst eq "" || $slack < $worst } {
            set worst $slack
            set worst_pin [get_full_name $pin]
          }
        }
        puts [format "%-6s %-22s worst hold slack %.1f ps at %s" $corner $name $worst $worst_pin]
        puts [format "FIGURE macro_clocks_%s_%s_hold_ps %.1f" $corner $label $worst]
        if { $worst < $hold_limit } {
          puts [format "%s: hold slack %.1f ps at %s is below %.1f ps" $name $worst $worst_pin $hold_limit]
          set passed 0
        }
      }
    }
  } message] } {
    puts $message
    set passed 0
  }
  puts "corner $corner [expr { $passed ? "passed" : "failed" }]"
  exit [expr { !$passed }]
}

set passed 1
if { [catch {
  set block [read_layout $path]

  # clock gates of the macros
  set gates {}
  foreach inst [macros $block] {
    set name [$inst getName]
    set net [[$inst findITerm clk] getNet]
    if { $net eq "NULL" } {
      puts "$name: clk is not connected"
      set passed 0
      continue
    }
    set source [driver $net]
    set first [expr { $source eq "" || [string match "port *" $source] ? $source : [describe $source] }]
    set gate ""
    while { 1 } {
      set source [driver $net]
      if { $source eq "" } {
        puts "$name: [$net getName] on its clock path has no driver"
        break
      }
      if { [string match "port *" $source] } {
        puts "$name: clk reaches $source with no clock gate"
        break
      }
      set master [[$source getMaster] getName]
      if { [sinks $net] != 1 && [string match ICG* $master] } {
        puts "$name: clk driven by $first, gate [describe $source] drives [sinks $net] sinks on [$net getName]"
        break
      }
      if { [sinks $net] != 1 } {
        puts "$name: clk driven by $first, reaches [$net getName] of [describe $source], which has [sinks $net] sinks, with no clock gate"
        break
      }
      if { [string match ICG* $master] } {
        set gate $source
        break
      }
      if { ![string match BUF* $master] && ![string match HB* $master] } {
        puts "$name: clk driven by $first, [describe $source] on its clock path is neither a buffer nor a clock gate"
        break
      }
      set net [input_net $source]
    }
    if { $gate eq "" } {
      set passed 0
      continue
    }
    if { [dict exists $gates [$gate getName]] } {
      puts "$name: [describe $gate] also gates [dict get $gates [$gate getName]]"
      set passed 0
      continue
    }
    dict set gates [$gate getName] $name

    # gate clock back to the port
    set net [input_net $gate]
    set path_cells {}
    while { 1 } {
      set source [driver $net]
      if { $source eq "port clk" } {
        set inverters [llength [lsearch -all -glob [lmap cell $path_cells { [$cell getMaster] getName }] INV*]]
        if { $inverters % 2 } {
          puts "$name: the clock of [describe $gate] passes $inverters inverters from the port clk"
          set passed 0
        } else {
          puts "$name: gated by [describe $gate], [llength $path_cells] cells from the port clk"
        }
        break
      }
      if { $source eq "" || [string match "port *" $source] } {
        puts "$name: the clock of [describe $gate] comes from [expr { $source eq "" ? "no driver" : $source }], not the port clk"
        set passed 0
        break
      }
      if { ![regexp {^(BUF|HB|INV|ICG)} [[$source getMaster] getName]] || [llength $path_cells] > 64 } {
        puts "$name: the clock of [describe $gate] passes through [describe $source]"
        set passed 0
        break
      }
      lappend path_cells $source
      set net [input_net $source]
    }
  }
} message] } {
  puts $message
  set passed 0
}

# timing, one corner per session
# With several corners loaded, OpenSTA mixes their clock arrivals, so the script runs itself in a
# fresh openroad session for each corner, with CORNER set.
foreach corner {slow fast} {
  set ::env(CORNER) $corner
  set start [clock seconds]
  catch { exec openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1 } output
  puts $output
  puts "$corner corner took [expr { [clock seconds] - $start }] s"
  if { ![regexp -line "^corner $corner passed\$" $output] } {
    set passed 0
  }
}

puts "RESULT macro_clocks [expr { $passed ? "PASS" : "FAIL" }]"
exit [expr { !$passed }]
