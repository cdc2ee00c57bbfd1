read_db $::env(BUILD_DIR)/7_final.odb
source flow/corners.tcl

set corner [lindex $corners 0]
set views $build/views
file mkdir $views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/jcu_$corner.spef
read_spef $views/jcu_$corner.spef

# The model SDC has neither set_driving_cell nor set_load, which write_timing_model would count into
# the arcs on top of what the chip itself gives the pins.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name jcu_$corner -cell_name jcu $views/jcu_$corner.lib

# supplies and area
# write_timing_model lists VDD and VSS as plain inputs, which the chip would have to drive, and gives
# the cells' area. They become supply pins at the corner's voltage, and the area is the outline's.
set file [open $views/jcu_$corner.lib]
set model [read $file]
close $file
if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage] } {
  error "no nominal voltage in jcu_$corner.lib"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format %.3f [expr { double([$die dx]) * [$die dy] / $dbu / $dbu }]]
set supplies [dict create VDD primary_power VSS primary_ground]
dict for {net type} $supplies {
  set pin "pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set pg_pin "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
  if { [string first $pin $model] < 0 } {
    error "jcu_$corner.lib has no input pin $net"
  }
  set model [string map [list $pin $pg_pin] $model]
}
set voltage_map "nom_voltage                    : $voltage;\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
if { ![regsub {nom_voltage\s*:\s*[0-9.]+;} $model $voltage_map model]
  || ![regsub {(cell \("jcu"\) \{\s*area\s*:\s*)[0-9.]+} $model "\\1$outline" model] } {
  error "unexpected layout of jcu_$corner.lib"
}
# write_timing_model's own model, kept beside the build's objects for the flat check's bad inputs
file mkdir $build/objects
set file [open $build/objects/jcu_${corner}_nominal.lib w]
puts -nonewline $file $model
close $file

# the arcs that the chip times against: the block's derates in setup and hold, earliest and latest
# clock to output, tables by transition and load, and the limits they hold for
source flow/model_arcs.tcl
set models [model_arcs::run $model $corner $views/jcu_$corner.spef $build/objects]

# jcu_<corner>.lib holds the latest clock-to-output delays, jcu_<corner>_min.lib the earliest
foreach {side name} {max jcu_$corner min jcu_${corner}_min} {
  set file [open $views/[subst $name].lib w]
  puts -nonewline $file [dict get $models $side]
  close $file
}
