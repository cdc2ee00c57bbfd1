source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $build/1_synth.v
link_design jcu

# Yosys buffers constant module outputs that nothing reads. They are dropped
# here and at the floorplan, so they are not counted.
set netlist_cells [llength [[ord::get_db_block] getInsts]]
eliminate_dead_logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $size }]
    continue
  }
  set name [$inst getName]
  set unit [expr { [string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)" }]
  if { ![dict exists $units $unit] } {
    dict set units $unit {cells 0 flops 0 slvt 0 area 0.0}
  }
  dict with units $unit {
    incr cells
    set area [expr { $area + $size }]
    if { [string match *DF* [$master getName]] } {
      incr flops
    }
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
}

set report [open $build/reports/synth_cells.txt w]
puts $report [format "%-16s %8s %7s %7s %10s" unit cells flops SLVT area_um2]
set total {cells 0 flops 0 slvt 0 area 0.0}
foreach unit [lsort [dict keys $units]] {
  set counts [dict get $units $unit]
  puts $report [format "%-16s %8d %7d %7d %10.1f" $unit {*}[dict values $counts]]
  foreach key {cells flops slvt area} {
    dict set total $key [expr { [dict get $total $key] + [dict get $counts $key] }]
  }
}
puts $report [format "%-16s %8d %7d %7d %10.1f" total {*}[dict values $total]]
puts $report ""
puts $report [format "SLVT %.1f%% of cells" [expr { 100.0 * [dict get $total slvt] / [dict get $total cells] }]]
puts $report [format "macros %d, %.1f um2" $macros $macro_area]
puts $report [format "unloaded cells removed %d" [expr { $netlist_cells - [llength [$block getInsts]] }]]
close $report

puts [exec cat $build/reports/synth_cells.txt]
