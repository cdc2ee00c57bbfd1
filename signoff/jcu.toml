include = "signoff/jcu.limits.toml"
design = "design.json"

[files]
synth = "build/jcu/1_synth.v"
odb = "build/jcu/7_final.odb"
gds = "build/jcu/jcu.gds"

[[mode]]
name = "func"
sdc = ["constraints/jcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jcu_shift.sdc"]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the 16 chains by location after global placement"

# One point for each supply bump over the block, 50 um apart on each rail, with VSS half a pitch
# from VDD in both directions (VSS first), on the M9 straps that flow/pdn.tcl lays under them. The list is
# written by scripts/bump_sources.py for the 207.414 x 130.410 um die.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 100.0, 50.0],
    ["M9", 100.0, 100.0], ["M9", 150.0, 50.0], ["M9", 150.0, 100.0],
    ["M9", 200.0, 50.0], ["M9", 200.0, 100.0],
]
sources.VSS = [
    ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0],
    ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0],
    ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0],
    ["M9", 175.0, 25.0], ["M9", 175.0, 75.0], ["M9", 175.0, 125.0],
]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and bits [1:0] of the address are ignored, as the register map states"

[[retimed]]
registers = ["detinv.r0*"]
reason = "the seed register r0 takes the seed table's output; its bit 9 is always 1 (seeds lie between 513 and 1020) and synthesis names the other nine bits after the table output seed"
