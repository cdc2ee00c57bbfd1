set flop [$block findInst chain15_flop5]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
