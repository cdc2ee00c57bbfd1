read_db $::env(BUILD_DIR)/7_final.odb
source flow/corners.tcl

set views $build/views
file mkdir $views

# abstract
write_abstract_lef -bloat_occupied_layers $views/jcu.lef

# netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/jcu.v

# constraints
# The constraints are written out against the routed clock tree, with the port budgets resolved to
# the register nearest the mean arrival, so that they read without the sign-off helpers.
foreach corner $corners {
  read_spef -corner $corner $build/7_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_sdc -no_timestamp $views/jcu.sdc
