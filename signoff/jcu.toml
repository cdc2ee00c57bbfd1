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

# The chip's supply bumps are 16 um pads, 50 um apart on each rail, with VSS half a pitch from VDD in
# both directions, each over an M9 strap of its own net that flow/pdn.tcl lays under it. A pad feeds
# its strap along its length, given as points 2 um apart. The list is written by
# scripts/bump_sources.py for the 207.414 x 130.410 um die.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 50.0, 42.0], ["M9", 50.0, 44.0], ["M9", 50.0, 46.0],
    ["M9", 50.0, 48.0], ["M9", 50.0, 50.0], ["M9", 50.0, 52.0],
    ["M9", 50.0, 54.0], ["M9", 50.0, 56.0], ["M9", 50.0, 58.0],
    ["M9", 50.0, 92.0], ["M9", 50.0, 94.0], ["M9", 50.0, 96.0],
    ["M9", 50.0, 98.0], ["M9", 50.0, 100.0], ["M9", 50.0, 102.0],
    ["M9", 50.0, 104.0], ["M9", 50.0, 106.0], ["M9", 50.0, 108.0],
    ["M9", 100.0, 42.0], ["M9", 100.0, 44.0], ["M9", 100.0, 46.0],
    ["M9", 100.0, 48.0], ["M9", 100.0, 50.0], ["M9", 100.0, 52.0],
    ["M9", 100.0, 54.0], ["M9", 100.0, 56.0], ["M9", 100.0, 58.0],
    ["M9", 100.0, 92.0], ["M9", 100.0, 94.0], ["M9", 100.0, 96.0],
    ["M9", 100.0, 98.0], ["M9", 100.0, 100.0], ["M9", 100.0, 102.0],
    ["M9", 100.0, 104.0], ["M9", 100.0, 106.0], ["M9", 100.0, 108.0],
    ["M9", 150.0, 42.0], ["M9", 150.0, 44.0], ["M9", 150.0, 46.0],
    ["M9", 150.0, 48.0], ["M9", 150.0, 50.0], ["M9", 150.0, 52.0],
    ["M9", 150.0, 54.0], ["M9", 150.0, 56.0], ["M9", 150.0, 58.0],
    ["M9", 150.0, 92.0], ["M9", 150.0, 94.0], ["M9", 150.0, 96.0],
    ["M9", 150.0, 98.0], ["M9", 150.0, 100.0], ["M9", 150.0, 102.0],
    ["M9", 150.0, 104.0], ["M9", 150.0, 106.0], ["M9", 150.0, 108.0],
    ["M9", 200.0, 42.0], ["M9", 200.0, 44.0], ["M9", 200.0, 46.0],
    ["M9", 200.0, 48.0], ["M9", 200.0, 50.0], ["M9", 200.0, 52.0],
    ["M9", 200.0, 54.0], ["M9", 200.0, 56.0], ["M9", 200.0, 58.0],
    ["M9", 200.0, 92.0], ["M9", 200.0, 94.0], ["M9", 200.0, 96.0],
    ["M9", 200.0, 98.0], ["M9", 200.0, 100.0], ["M9", 200.0, 102.0],
    ["M9", 200.0, 104.0], ["M9", 200.0, 106.0], ["M9", 200.0, 108.0],
]
sources.VSS = [
    ["M9", 25.0, 17.0], ["M9", 25.0, 19.0], ["M9", 25.0, 21.0],
    ["M9", 25.0, 23.0], ["M9", 25.0, 25.0], ["M9", 25.0, 27.0],
    ["M9", 25.0, 29.0], ["M9", 25.0, 31.0], ["M9", 25.0, 33.0],
    ["M9", 25.0, 67.0], ["M9", 25.0, 69.0], ["M9", 25.0, 71.0],
    ["M9", 25.0, 73.0], ["M9", 25.0, 75.0], ["M9", 25.0, 77.0],
    ["M9", 25.0, 79.0], ["M9", 25.0, 81.0], ["M9", 25.0, 83.0],
    ["M9", 25.0, 117.0], ["M9", 25.0, 119.0], ["M9", 25.0, 121.0],
    ["M9", 25.0, 123.0], ["M9", 25.0, 125.0], ["M9", 25.0, 127.0],
    ["M9", 25.0, 129.0], ["M9", 75.0, 17.0], ["M9", 75.0, 19.0],
    ["M9", 75.0, 21.0], ["M9", 75.0, 23.0], ["M9", 75.0, 25.0],
    ["M9", 75.0, 27.0], ["M9", 75.0, 29.0], ["M9", 75.0, 31.0],
    ["M9", 75.0, 33.0], ["M9", 75.0, 67.0], ["M9", 75.0, 69.0],
    ["M9", 75.0, 71.0], ["M9", 75.0, 73.0], ["M9", 75.0, 75.0],
    ["M9", 75.0, 77.0], ["M9", 75.0, 79.0], ["M9", 75.0, 81.0],
    ["M9", 75.0, 83.0], ["M9", 75.0, 117.0], ["M9", 75.0, 119.0],
    ["M9", 75.0, 121.0], ["M9", 75.0, 123.0], ["M9", 75.0, 125.0],
    ["M9", 75.0, 127.0], ["M9", 75.0, 129.0], ["M9", 125.0, 17.0],
    ["M9", 125.0, 19.0], ["M9", 125.0, 21.0], ["M9", 125.0, 23.0],
    ["M9", 125.0, 25.0], ["M9", 125.0, 27.0], ["M9", 125.0, 29.0],
    ["M9", 125.0, 31.0], ["M9", 125.0, 33.0], ["M9", 125.0, 67.0],
    ["M9", 125.0, 69.0], ["M9", 125.0, 71.0], ["M9", 125.0, 73.0],
    ["M9", 125.0, 75.0], ["M9", 125.0, 77.0], ["M9", 125.0, 79.0],
    ["M9", 125.0, 81.0], ["M9", 125.0, 83.0], ["M9", 125.0, 117.0],
    ["M9", 125.0, 119.0], ["M9", 125.0, 121.0], ["M9", 125.0, 123.0],
    ["M9", 125.0, 125.0], ["M9", 125.0, 127.0], ["M9", 125.0, 129.0],
    ["M9", 175.0, 17.0], ["M9", 175.0, 19.0], ["M9", 175.0, 21.0],
    ["M9", 175.0, 23.0], ["M9", 175.0, 25.0], ["M9", 175.0, 27.0],
    ["M9", 175.0, 29.0], ["M9", 175.0, 31.0], ["M9", 175.0, 33.0],
    ["M9", 175.0, 67.0], ["M9", 175.0, 69.0], ["M9", 175.0, 71.0],
    ["M9", 175.0, 73.0], ["M9", 175.0, 75.0], ["M9", 175.0, 77.0],
    ["M9", 175.0, 79.0], ["M9", 175.0, 81.0], ["M9", 175.0, 83.0],
    ["M9", 175.0, 117.0], ["M9", 175.0, 119.0], ["M9", 175.0, 121.0],
    ["M9", 175.0, 123.0], ["M9", 175.0, 125.0], ["M9", 175.0, 127.0],
    ["M9", 175.0, 129.0],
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

# The workload's power at 1 GHz, of which the 8 mW that [power] macro_mw adds for the four SRAMs is a
# fixed allowance for their static drop that no design change recovers.
[[goal]]
figure = "power_mw"
max = 40.0
