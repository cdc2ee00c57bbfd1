read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(FAULT)
write_db $::env(CASE_OUT)
