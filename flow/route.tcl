read_db $::env(BUILD_DIR)/5_cts.odb
source flow/corners.tcl
source flow/rc.tcl
source flow/summary.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set reports $build/reports

# routing layers
# M1 is reached only through the cells' pins, and M8 and M9 belong to the supply mesh.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# global route
pin_access
tee -file $reports/route_grt.txt "global_route -congestion_report_file $reports/route_congestion.rpt -verbose"
estimate_parasitics -global_routing

# repair on routed wires
# Slew is repaired with a 25% margin. In run 011 two nets met the 320 ps limit on global-route
# wires and missed it by up to 23 ps once routed round the SRAMs (an INVx1 driving 12 loads across
# table1, a scan flop driving 70 um east).
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Hold reads about 8 ps better on global-route wires than once extracted, so the margin here is
# wider than at the tree. Paths into the SRAMs' data and address pins lose more: in run 011 the
# table write data to table1 passed with the 15 ps margin and ended at +0.6 ps at FF once
# extracted, which left the ECO a hold buffer to add. Their hold is repaired with 10 ps more, as a clock uncertainty
# on the SRAMs' clock pins, which replaces the clock's own 8 ps there. A margin of 22 ps on every
# path instead found 7,478 endpoints under it and had not converged after 5,000 buffers (run 012).
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
source flow/margins.tcl
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    lappend sram_clocks [$inst getName]/clk
  }
}
set_clock_uncertainty -hold 18 [get_pins $sram_clocks]
repair_timing -hold -hold_margin 15 -verbose
# Reading the SDC again does not drop an uncertainty set on pins.
unset_clock_uncertainty -hold [get_pins $sram_clocks]
read_sdc $::env(FLOW_SDC)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
write_summary route_global

gui::set_heatmap Routing rebuild
save_image -display_option {{Heat Maps/Routing Congestion} true} -resolution 0.2 $reports/route_congestion.png

# fill
# Decap cells hold M1 shapes, and placed after routing they can break spacing to the wires, so the
# rows are filled ahead of the detailed route. Each flavour needs fill of its own implant.
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect

# antennas
# The ASAP7 LEFs carry no antenna rules and the library has no diode, so a violation found here
# can only be mended with jumpers.
if { [check_antennas -report_file $reports/route_antennas_global.txt] } {
  repair_antennas -jumper_only -iterations 3
  check_placement -verbose
}

# detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.txt
if { ![design_is_routed] } {
  error "unrouted nets in the detailed route"
}

write_db $build/6_route.odb

# timing on extracted wires
# Extraction drops the router's patches from the database, so it comes after the database is saved.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
write_summary route

# routing figures
set log [open $reports/route_grt.txt]
regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} [read $log] -> overflow
close $log
set log [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $log]]
close $log
set summary [open $reports/route_summary.txt a]
puts $summary "global route overflow $overflow, detailed route violations $violations"
close $summary
