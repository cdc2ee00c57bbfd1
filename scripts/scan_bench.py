#!/usr/bin/env python3
import glob
import os
import re
import sys

EXTRA_BITS = 64

netlist_path, chains_path, work = sys.argv[1:4]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")


def fail(message):
    print(message)
    sys.exit(1)


# chain report
chains = []
with open(chains_path) as report:
    for line in report:
        header = re.match(r"chain (\d+) clock \S+ length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if header:
            number, length, scan_in, scan_out = header.groups()
            if not int(number) == int(scan_in) == int(scan_out) == len(chains):
                fail(f"chain {number} is out of order or not on its own ports in {chains_path}")
            chains.append({"length": int(length), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.split()[0].replace("\\", ""))
        elif line.strip() and chains:
            fail(f"cannot read line of {chains_path}: {line.rstrip()}")
if len(chains) != 16:
    fail(f"{chains_path} lists {len(chains)} chains, not 16")
for number, chain in enumerate(chains):
    if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
        fail(f"chain {number} states length {chain['length']} and lists {len(chain['flops'])} flops")

# netlist top and its cells
text = open(netlist_path).read()
tops = [m for m in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if m.group(1) == "jcu"]
if len(tops) != 1:
    fail(f"{netlist_path} holds {len(tops)} modules named jcu")
body = tops[0].group(3)

inputs = {}
for m in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
    width = abs(int(m.group(1)) - int(m.group(2))) + 1 if m.group(1) else 1
    for name in m.group(3).split(","):
        inputs[name.strip()] = width
for port in ("clk", "s_axi_aclk", "scan_en", "scan_in"):
    if port not in inputs:
        fail(f"{netlist_path} has no input {port}")

instances = {}
for m in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
    if m.group(1) not in ("input", "output", "wire", "inout", "assign", "module"):
        instances[m.group(2).lstrip("\\")] = m.group(1)
cell_types = set(instances.values())

flops = {name for name, cell in instances.items() if re.match(r"(SDF|DFF)\w*_ASAP7", cell)}
listed = [flop for chain in chains for flop in chain["flops"]]
if len(set(listed)) != len(listed):
    fail("a flop is listed in more than one place of the chain report")
missing = [flop for flop in listed if flop not in flops]
if missing:
    fail(f"{len(missing)} listed flops are not flops of the netlist, first {missing[0]}")
unlisted = sorted(flops - set(listed))
if unlisted:
    fail(f"{len(unlisted)} flops of the netlist are in no chain, first {unlisted[0]}")

# cell models
# The kit ships RVT models only. LVT and SLVT copies are made here, and each UDP is
# written once because every copy of the sequential file defines the same ones.
primitives = {}
modules = {}
for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))):
    source = open(path).read()
    for m in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.S | re.M):
        primitives.setdefault(m.group(1), m.group(0))
    for m in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.S | re.M):
        modules.setdefault(m.group(1), m.group(0))

with open(os.path.join(work, "cells.v"), "w") as models:
    models.write("`timescale 1ns/10ps\n\n")
    for primitive in primitives.values():
        models.write(primitive + "\n\n")
    for cell in sorted(cell_types):
        m = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        if m and m.group(1) in modules:
            models.write(modules[m.group(1)].replace("_ASAP7_75t_R", "_ASAP7_75t_" + m.group(2), 1) + "\n\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            models.write(f"module {cell};\nendmodule\n\n")
        elif cell != "fakeram_256x128":
            fail(f"no model for cell {cell}")

# testbench
cycles = max(chain["length"] for chain in chains) + EXTRA_BITS
connections = [".clk(clock)", ".s_axi_aclk(clock)", ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
for name, width in sorted(inputs.items()):
    if name not in ("clk", "s_axi_aclk", "scan_en", "scan_in"):
        connections.append(f".{name}({width}'d0)")

probes = []
for number, chain in enumerate(chains):
    for position, flop in enumerate(chain["flops"]):
        probes.append(f"    check_flop({number}, {position}, dut.\\{flop} .QN, \"{flop}\");")

lengths = ", ".join(str(chain["length"]) for chain in chains)
ports = ",\n    ".join(connections)
checks = "\n".join(probes)
with open(os.path.join(work, "scan_tb.sv"), "w") as bench:
    bench.write(f"""`timescale 1ns/1ps

module scan_tb;

  localparam int CYCLES = {cycles};

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  int   lengths[16] = '{{{lengths}}};
  logic sent[16][CYCLES];
  int   shift_errors[16];
  int   flop_errors[16];
  int   reported = 0;
  logic [31:0] lfsr[16];

  jcu dut (
    {ports}
  );

  // shift mode runs both clock ports from one 100 MHz clock
  always #5 clock = ~clock;

  task automatic check_flop(int chain, int position, logic value, string name);
    logic expected;
    expected = sent[chain][CYCLES - 1 - position] ^ !position[0];
    if (value !== expected) begin
      flop_errors[chain]++;
      if (reported < 20) begin
        $display("chain %0d position %0d (%s) holds %b, expected %b", chain, position, name, value, expected);
        reported++;
      end
    end
  endtask

  initial begin
    for (int k = 0; k < 16; k++) begin
      lfsr[k] = 32'h1234_5678 + 32'h9E37_79B9 * k;
      shift_errors[k] = 0;
      flop_errors[k] = 0;
    end

    // Every SDFH passes on the inverse of its SI, so a chain of odd length inverts.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < 16; k++) begin
        lfsr[k] = {{lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]}};
        sent[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < 16; k++) begin
        if (cycle >= lengths[k] - 1) begin
          if (scan_out[k] !== (sent[k][cycle - lengths[k] + 1] ^ lengths[k][0])) begin
            shift_errors[k]++;
            if (reported < 20) begin
              $display("chain %0d cycle %0d: scan_out is %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - lengths[k] + 1] ^ lengths[k][0]);
              reported++;
            end
          end
        end
      end
    end

{checks}

    for (int k = 0; k < 16; k++) begin
      $display("chain %0d length %0d shift_errors %0d flop_errors %0d", k, lengths[k], shift_errors[k], flop_errors[k]);
    end
    $finish;
  end

endmodule
""")

print(f"{len(listed)} flops in 16 chains, {len(cell_types)} cell types, {cycles} shift cycles")
