source /opt/signoff/sdc.tcl

# compute clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
# The chip's clock generator divides clk by two for s_axi_aclk with rising edges aligned, so clk_axi
# is generated from clk and the paths between them stay timed. OpenSTA then warns that no path leads
# from clk to s_axi_aclk (STA-1062) and starts clk_axi at its own port, as the aligned arrival requires.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# between the clocks
# The two clock ports may arrive up to 20 ps apart on the chip, and no repair inside the block can
# absorb that, so it is added to the setup and hold uncertainty both ways.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 50 -from [get_clocks clk_axi] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 28 -from [get_clocks clk_axi] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x128 comes with a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# fanout
# No register of the correction array may drive more than 24 sinks at sign-off, and timing repair
# can add loads to an operand copy, so the flow buffers every net above that count.
set_max_fanout 24 [current_design]

set compute [at_mean_arrival clk]

# visibility input
set visibility_in [get_ports -filter "direction == input" vis_*]
set visibility_out [get_ports -filter "direction == output" vis_*]
set_input_delay {*}$compute -max 400 $visibility_in
set_input_delay {*}$compute -min 0 $visibility_in
set_output_delay {*}$compute -max 400 $visibility_out
set_output_delay {*}$compute -min 0 $visibility_out

# corrected output
set corrected_in [get_ports -filter "direction == input" cor_*]
set corrected_out [get_ports -filter "direction == output" cor_*]
set_input_delay {*}$compute -max 500 $corrected_in
set_input_delay {*}$compute -min 0 $corrected_in
set_output_delay {*}$compute -max 500 $corrected_out
set_output_delay {*}$compute -min 0 $corrected_out

# jones stream
set jones_in [get_ports -filter "direction == input" jm_*]
set jones_out [get_ports -filter "direction == output" jm_*]
set_input_delay {*}$compute -max 450 $jones_in
set_input_delay {*}$compute -min 0 $jones_in
set_output_delay {*}$compute -max 450 $jones_out
set_output_delay {*}$compute -min 0 $jones_out

# compute reset
set_input_delay {*}$compute -max 500 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]

# scan enable
# scan_en is left free here, unlike in the sign-off modes, so that placement and repair also see
# the shift paths and fix their hold.
set_input_delay {*}$compute -max 4000 [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]

# scan_en changes only with the 100 MHz shift clock, so its paths get the ten cycles of clk and the
# five of clk_axi that shift mode gives them, with hold left at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk_axi]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks clk_axi]

# scan chains 0 to 14
set chain_in [get_ports -filter {name != scan_in[15]} scan_in*]
set chain_out [get_ports -filter {name != scan_out[15]} scan_out*]
set_input_delay {*}$compute -max 500 $chain_in
set_input_delay {*}$compute -min 0 $chain_in
set_output_delay {*}$compute -max 500 $chain_out
set_output_delay {*}$compute -min 0 $chain_out

set register [at_mean_arrival clk_axi]

# register access
set axi_in [get_ports -filter "direction == input" {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set axi_out [get_ports -filter "direction == output" {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
set_input_delay {*}$register -max 1100 $axi_in
set_input_delay {*}$register -min 0 $axi_in
set_output_delay {*}$register -max 1000 $axi_out
set_output_delay {*}$register -min 0 $axi_out

# register reset
set_input_delay {*}$register -max 1100 [get_ports s_axi_aresetn]
set_input_delay {*}$register -min 0 [get_ports s_axi_aresetn]

# scan chain 15
set_input_delay {*}$register -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]
