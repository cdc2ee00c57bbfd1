set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] plain_flop]
