for { set i 0 } { $i < 1000 } { incr i } {
  odb::dbInst_create $block [$db findMaster CKINVDCx20_ASAP7_75t_L] extra_logic$i
}
