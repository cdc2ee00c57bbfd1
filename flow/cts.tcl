read_db $::env(BUILD_DIR)/4_place.odb
source flow/corners.tcl
source flow/rc.tcl
source flow/summary.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set block [ord::get_db_block]

# clock wires on M5 and M6
# The platform estimates clock wires at the average of all layers, over twice the resistance of M5.
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them well ahead of the registers, so
# the SRAMs are taken off and hung on the register tree once it is built.
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    [$inst findITerm clk] disconnect
    lappend rams $inst
  }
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

# SRAM clock pins on the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the
# nearest register leaf, so that its 25 fF pin slows no register leaf.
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
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst $rams {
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
  set name [string map {/ _} [$inst getName]]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock fed beside %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr { double($best) / [$block getDbUnitsPerMicron] }]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# tree balance
# The paths between clk and clk_axi are timed as synchronous, so the mean arrivals of the two trees
# must stay within 30 ps. The shorter tree gets buffers at its root until they are within 12 ps.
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
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# timing repair at both corners
# Hold is a few ps worse in the chip's flat timing than in the block alone, so the block keeps a
# margin. Hold repair may use the kit's delay cells, which the ban on the small xp cells bars.
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb

write_summary cts
