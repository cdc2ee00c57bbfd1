read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/setup.tcl
source flow/rc.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global placement
# At a density of 0.60 the placer spread the multipliers of the determinant-reciprocal unit into the
# channels west of the SRAMs, and paths across an SRAM were routed round it (runs/011). At 0.85 the
# unit stays in the central channel.
remove_buffers
global_placement -timing_driven -routability_driven -density 0.85

source flow/scan_stitch.tcl

# buffering and repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# setup repair at SS
# Legalization after repair took 4 ps from the worst path, so repair aims 10 ps
# beyond zero.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_place.odb
write_def $build/4_place.def

# cell counts, and cell boxes by unit for the picture
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set listing [open $build/4_place_cells.txt w]
set die [$block getDieArea]
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master getType] eq "CORE_WELLTAP" } {
    incr taps
    continue
  }
  if { [$master isBlock] } {
    set unit SRAM
  } else {
    set unit [expr { [string first / $name] > 0 ? [lindex [split $name /] 0] : "top" }]
    incr cells
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  set box [$inst getBBox]
  puts $listing "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $listing

# reports
set summary [open $reports/place_summary.txt w]
puts $summary [format "placed standard cells %d (%.1f um2), taps %d, SLVT %d (%.1f%%)" \
  $cells $cell_area $taps $slvt [expr { 100.0 * $slvt / $cells }]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if { $path eq "" } {
    puts $summary "worst setup slack $name: no constrained path"
  } else {
    puts $summary [format "worst setup slack %s: %.1f ps" $name [get_property $path slack]]
  }
}
close $summary

tee -file $reports/place_area.txt {report_design_area}
tee -file $reports/place_timing.txt {report_tns}
tee -file $reports/place_timing.txt -append {report_wns}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

# congestion from a global route that is not kept
tee -file $reports/place_congestion.txt {global_route -allow_congestion -verbose}

puts [exec cat $reports/place_summary.txt $reports/place_area.txt]
