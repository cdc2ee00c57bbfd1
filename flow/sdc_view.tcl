read_db $::env(BUILD_DIR)/7_final.odb
source flow/corners.tcl

# The port budgets count from the register nearest the mean clock arrival, which the SDC procedures
# of signoff find on the routed tree. Written out, they name that register's clock pin, so that the
# constraints read without those procedures. With both corners loaded, the register is the nearest
# at either corner.
foreach corner $corners {
  read_spef -corner $corner $build/7_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)
