read_db $::env(BUILD_DIR)/4_place.odb
source flow/corners.tcl
source flow/rc.tcl
source flow/summary.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set block [ord::get_db_block]

# clock wires on M5 and M6
# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layer M5

# SRAM clock gates off the tree
# The tree builder gives macros a tree of their own and clocks them well ahead of the registers, so
# the gate in front of each SRAM is taken off and hung on the register tree once it is built. The
# gate itself stays on the macro, so that the macro is clocked only in its access cycles.
set ram_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    error "[$inst getName] clock is not driven by a clock gate"
  }
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  [$gate findITerm CLK] disconnect
  lappend ram_gates [list $gate $inst]
}
if { [llength $ram_gates] != 4 } {
  error "expected four SRAM clock gates, found [llength $ram_gates]"
}

# clock tree
repair_clock_inverters
# The tree builder takes its dummy loads from every Liberty file, and with two corners loaded it
# picks cells that it cannot find in the database (CTS-0118). It goes without them.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# clock wires off the SRAMs
# The tree builder sets branch points by geometry. One that falls on an SRAM is pushed to the
# macro's far edge, away from its registers, and a branch across an SRAM is routed round it when
# M6 over the macro is full of its buses. Both cost up to 220 ps of slew and 100 ps of skew.
# A buffer on an SRAM is moved to the side of most of its loads, a leaf buffer across an SRAM from
# the median of its registers is moved there, and a buffer whose driver stands across an SRAM is
# fed from the nearest driver on its own side that has the same level and clock gate and an
# arrival within 15 ps.
proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc median { values } {
  set values [lsort -integer $values]
  set middle [expr { [llength $values] / 2 }]
  if { [llength $values] % 2 } {
    return [lindex $values $middle]
  }
  return [expr { ([lindex $values [expr { $middle - 1 }]] + [lindex $values $middle]) / 2 }]
}

set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
set macro_halos {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_halos [list [expr { [$box xMin] - 3 * $dbu }] [expr { [$box yMin] - 3 * $dbu }] \
      [expr { [$box xMax] + 3 * $dbu }] [expr { [$box yMax] + 3 * $dbu }]]
  }
}

proc across_macro { from to } {
  global macro_boxes
  lassign $from x1 y1
  lassign $to x2 y2
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if { [expr { min($x1, $x2) }] < $x_min && [expr { max($x1, $x2) }] > $x_max
         && [expr { max($y1, $y2) }] > $y_min && [expr { min($y1, $y2) }] < $y_max } {
      return 1
    }
  }
  return 0
}

# levels and clock gates of the tree buffers
set tree {}
set nets [list [list [[$block findBTerm clk] getNet] 0 root]]
while { [llength $nets] } {
  set nets [lassign $nets entry]
  lassign $entry net level gate
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      set branch [expr { $gate eq "root" ? "root/[$inst getName]" : $gate }]
      dict set tree $inst [list $level $branch]
      lappend nets [list [[$inst findITerm Y] getNet] [expr { $level + 1 }] $branch]
    } elseif { [string match ICG* $master] } {
      lappend nets [list [[$inst findITerm GCLK] getNet] [expr { $level + 1 }] [$inst getName]]
    }
  }
}

# The buffer that drives a clock gate stays where the tree builder put it, beside the gate. The
# buffers above it may move, since a trunk left on an SRAM was routed round it (runs/009).
set gate_feeds {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    continue
  }
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] && [dict exists $tree [$iterm getInst]] } {
      dict set gate_feeds [$iterm getInst] 1
    }
  }
}
foreach buffer [dict keys $gate_feeds] {
  dict unset tree $buffer
}

# buffers off the SRAMs, on the side of most of their loads, leaves first
set moved 0
set by_level {}
dict for {buffer entry} $tree {
  lappend by_level [list $buffer [lindex $entry 0]]
}
foreach entry [lsort -integer -decreasing -index 1 $by_level] {
  set buffer [lindex $entry 0]
  lassign [inst_center $buffer] x y
  foreach box $macro_halos {
    lassign $box x_min y_min x_max y_max
    if { $x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max } {
      continue
    }
    set west 0
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
        if { [lindex [inst_center [$iterm getInst]] 0] < ($x_min + $x_max) / 2 } {
          incr west
        }
      }
    }
    set x [expr { $west * 2 > $loads ? $x_min - $dbu : $x_max + $dbu }]
    set master [$buffer getMaster]
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    puts [format "%s moved off an SRAM to x = %.1f um, %d of %d loads to the west" [$buffer getName] \
      [expr { double($x) / $dbu }] $west $loads]
    incr moved
  }
}

# leaves beside their registers
dict for {buffer entry} $tree {
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { ![$master isSequential] || [string match ICG* [$master getName]] } {
      set leaf 0
      break
    }
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if { !$leaf || ![llength $xs] } {
    continue
  }
  set x [median $xs]
  set y [median $ys]
  lassign [inst_center $buffer] buffer_x buffer_y
  if { ![across_macro [list $buffer_x $buffer_y] [list $x $y]] } {
    continue
  }
  foreach box $macro_halos {
    lassign $box x_min y_min x_max y_max
    if { $x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max } {
      set x [expr { $x - $x_min < $x_max - $x ? $x_min - $dbu : $x_max + $dbu }]
    }
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  puts [format "%s moved %.1f um to its registers" [$buffer getName] \
    [expr { double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $dbu }]]
  incr moved
}

# branches across the SRAMs
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fed 0
dict for {buffer entry} $tree {
  if { ![dict exists $tree $buffer] } {
    continue
  }
  lassign $entry level gate
  set input [[$buffer findITerm A] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![dict exists $tree $driver] } {
    continue
  }
  set here [inst_center $buffer]
  if { ![across_macro [inst_center $driver] $here] } {
    continue
  }
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  set best ""
  dict for {candidate candidate_entry} $tree {
    if { $candidate_entry ne [list [expr { $level - 1 }] $gate] || $candidate eq $driver
         || abs([get_property [get_pins [$candidate getName]/Y] arrival_max_rise] - $arrival) > 15 } {
      continue
    }
    set there [inst_center $candidate]
    if { [across_macro $there $here] } {
      continue
    }
    set distance [expr { abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1]) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set nearest $candidate
    }
  }
  if { $best eq "" } {
    puts "[$buffer getName] stays across an SRAM from [$driver getName]: no driver like it on its side"
    continue
  }
  set iterm [$buffer findITerm A]
  $iterm disconnect
  $iterm connect [[$nearest findITerm Y] getNet]
  puts [format "%s fed from %s, %.1f um away, in place of %s" [$buffer getName] [$nearest getName] \
    [expr { double($best) / $dbu }] [$driver getName]]
  incr fed
  set old_net [[$driver findITerm Y] getNet]
  if { [llength [$old_net getITerms]] == 1 } {
    puts "[$driver getName] drives nothing more and is removed"
    dict unset tree $driver
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
}
puts "$moved buffers moved, $fed buffers fed from their own side of the SRAMs"

# SRAM clock gates on the register tree
# Each SRAM gate sits beside the macro's clock pin and is fed from the net that feeds the nearest
# register leaf, so that neither the gate nor the 25 fF pin slows a register leaf.
proc leaf_buffers { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [string match BUF* [$master getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
        incr registers
      }
    }
    if { $registers && $driver ne "" } {
      lappend leaves $driver
    }
  }
  return $leaves
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set leaves [leaf_buffers [[$block findBTerm clk] getNet]]
foreach entry $ram_gates {
  lassign $entry gate inst
  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set nearest $leaf
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "%s clock gate %s fed beside %s, %.1f um away" [$inst getName] [$gate getName] \
    [$nearest getName] [expr { double($best) / [$block getDbUnitsPerMicron] }]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# gated subtrees against the free tree
# The tree builder balances the subtrees under the clock gates only coarsely. In a trial of
# runs/011 the product registers of the determinant-reciprocal unit were clocked 65 ps ahead of the
# operand registers that feed them. A gate whose registers arrive on average more than 15 ps ahead of the
# free registers of clk gets a buffer on its clock input, up to four, measured again after each.
# Registers behind a gate whose enable is tied high carry no clock in the flow's timing and count
# for nothing here. An SRAM clock pin counts as a register of its gate.
proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival < 1e6 } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

set free {}
set gated {}
set nets [list [list [[$block findBTerm clk] getNet] ""]]
while { [llength $nets] } {
  set nets [lassign $nets entry]
  lassign $entry net gate
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match BUF* [$master getName]] } {
      lappend nets [list [[$inst findITerm Y] getNet] $gate]
    } elseif { [string match ICG* [$master getName]] } {
      lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif { ([$master isSequential] && [[$iterm getMTerm] getName] eq "CLK")
               || ([$master isBlock] && [[$iterm getMTerm] getName] eq "clk") } {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if { $gate eq "" } {
        lappend free $pin
      } else {
        dict lappend gated $gate $pin
      }
    }
  }
}

set free_mean [mean_arrival $free]
set delayed 0
dict for {gate registers} $gated {
  set gate_mean [mean_arrival $registers]
  if { $gate_mean eq "" } {
    puts "$gate: no clock arrives in the flow's timing"
    continue
  }
  set early [expr { $free_mean - $gate_mean }]
  set count 0
  while { $early > 15 && $count < 4 } {
    set clock_net [[[$block findInst $gate] findITerm CLK] getNet]
    set box [[$block findInst $gate] getBBox]
    set name clock_gate_delay_[incr delayed]
    insert_buffer -net [get_nets [$clock_net getName]] -load_pins [get_pins $gate/CLK] \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    estimate_parasitics -placement
    incr count
    set early [expr { $free_mean - [mean_arrival $registers] }]
  }
  puts [format "%s: %d registers, %.1f ps ahead of the free mean of %.1f ps after %d buffers" $gate \
    [llength $registers] $early $free_mean $count]
}
detailed_placement
estimate_parasitics -placement

# tree balance
# The paths between clk and clk_axi are timed as synchronous, so the mean arrivals of the two trees
# must stay within 30 ps. They are compared with clock wires of 0.12 fF/um, the capacitance that the
# extracted tree shows. At the 0.17 fF/um of M5 the clk tree reads 40 ps slower than extracted, while
# the buffer chain at the clk_axi root hardly moves. The shorter tree gets buffers at its root until
# the two are within 12 ps.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.12
estimate_parasitics -placement
for { set step 0 } { $step < 20 } { incr step } {
  set difference [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow] }]
  puts [format "clk minus clk_axi at slow: %.1f ps" $difference]
  if { abs($difference) <= 12 } {
    break
  }
  set port [expr { $difference > 0 ? "s_axi_aclk" : "clk" }]
  set net [[$block findBTerm $port] getNet]
  lassign [center [[[lindex [$net getITerms] 0] getInst] getBBox]] x y
  set name clock_balance_${port}_$step
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
  estimate_parasitics -placement
}
if { $step == 20 } {
  error "clock trees not balanced after 20 buffers"
}
set_wire_rc -clock -layer M5
detailed_placement

source flow/scan_reorder.tcl

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# timing repair at both corners
# The block keeps a hold margin for the chip's flat timing. Hold repair may use the kit's delay cells, which the ban on the small xp cells bars.
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
source flow/margins.tcl
repair_timing -hold -hold_margin 6 -verbose
read_sdc $::env(FLOW_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb

write_summary cts
