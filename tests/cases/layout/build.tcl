set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog tests/cases/layout/jcu_layout.v
link_design jcu

initialize_floorplan -die_area {0 0 24 24} -core_area {2.16 2.16 21.6 21.6} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# one cell a row, stacked at the west edge of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row 0
foreach inst [$block getInsts] {
  $inst setLocation [expr { round(2.16 * $dbu) }] [expr { round((2.16 + 0.27 * ($row % 70)) * $dbu) }]
  $inst setPlacementStatus PLACED
  incr row
}

write_def $::env(CASE_DEF)
