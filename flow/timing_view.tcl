read_db $::env(BUILD_DIR)/7_final.odb
source flow/corners.tcl

set corner [lindex $corners 0]
set views $build/views
file mkdir $views

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/jcu_$corner.spef
read_spef $views/jcu_$corner.spef

# The model SDC has no set_driving_cell. With one, write_timing_model counts the clock port's driver
# into every arc and the chip reads hold from the block about 25 ps too kindly.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name jcu_$corner -cell_name jcu $views/jcu_$corner.lib
