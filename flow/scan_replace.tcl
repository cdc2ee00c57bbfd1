set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7 has no working scan_replace. Each DFFHQN or DFFLQN becomes the SDFH or
# SDFL of the same drive and Vt. Their only output is QN, and QN = !SI in shift,
# so every stage of a chain inverts.
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> edge size vt] } {
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      if { [dict get $nets $pin] ne "NULL" } {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr replaced
  } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name] && ![string match SDF* $master_name] } {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan flops: $replaced replaced"
