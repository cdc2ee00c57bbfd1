# A VSS shape of 2 by 2 um on M3 in the middle of the block, over wires of nets that the ECO does
# not touch.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set half [expr { $dbu }]
set box [list [expr { $centre_x - $half }] [expr { $centre_y - $half }] [expr { $centre_x + $half }] \
  [expr { $centre_y + $half }]]

set m3 [[ord::get_db_tech] findLayer M3]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire $m3 {*}$box STRIPE
puts "planted: VSS on M3 at [lmap value $box { format %.3f [expr { double($value) / $dbu }] }]"
write_db $::env(TARGET_DB)
