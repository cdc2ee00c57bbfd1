create_clock -name clk -period 1000 [get_ports clk]
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]
set_propagated_clock [all_clocks]
