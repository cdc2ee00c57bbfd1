read_db $::env(CASE_IN)
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

# a gate between each macro and its clock buffer
# The gate is enabled by the macro's own chip enable and tested by scan_en, as in the SRAM wrapper.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set buffer_net [$clock_pin getNet]
  set label [string map {/ _} [$inst getName]]
  set gate [odb::dbInst_create $block $gate_master clock_gate_$label]
  set gated_net [odb::dbNet_create $block gated_clock_$label]
  $gated_net setSigType CLOCK

  $clock_pin disconnect
  [$gate findITerm CLK] connect $buffer_net
  [$gate findITerm GCLK] connect $gated_net
  $clock_pin connect $gated_net
  [$gate findITerm ENA] connect [[$inst findITerm ce_in] getNet]
  [$gate findITerm SE] connect $scan_enable

  set box [$clock_pin getBBox]
  $gate setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $gate setPlacementStatus PLACED
  puts "[$inst getName] gated by [$gate getName] on [$buffer_net getName]"
}

# one gate for two macros
if { [info exists ::env(SHARED_GATE)] } {
  set moved [[$block findInst tables/table1/macro] findITerm clk]
  $moved disconnect
  $moved connect [$block findNet gated_clock_tables_table0_macro]
}

write_db $::env(CASE_OUT)

# parasitics of the changed database
# The gates are left unrouted, so their nets carry pin loads only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $::env(CASE_OUT)].spef
