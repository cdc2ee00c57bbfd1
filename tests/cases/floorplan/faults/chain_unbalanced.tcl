# the last flop of chain 3 moves to the end of chain 4
set moved [$block findInst chain3_flop19]
set before [$block findInst chain3_flop18]
set last [$block findInst chain4_flop19]
set between [[$moved findITerm SI] getNet]
set end3 [[$moved findITerm QN] getNet]
set end4 [[$last findITerm QN] getNet]
[$before findITerm QN] disconnect
[$moved findITerm QN] disconnect
[$last findITerm QN] disconnect
[$before findITerm QN] connect $end3
[$last findITerm QN] connect $between
[$moved findITerm QN] connect $end4
