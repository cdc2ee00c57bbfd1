#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from collections import defaultdict

usage = "array_clones.py groups RTL_JSON SYNTH_JSON GROUPS SOURCE... | array_clones.py prove NETLIST_JSON GROUPS WORK"


def fail(message):
    print(message)
    sys.exit(1)


def array_instance(sources):
    for path in sources:
        text = open(path).read()
        if re.search(r"\bmodule\s+jcu\s*[#(]", text):
            found = re.search(r"\bjcu_array\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text)
            if found:
                return found.group(1)
    fail("cannot find the jcu_array instance in the top module")


def load(path):
    design = json.load(open(path))
    tops = [m for m in design["modules"].values() if m["attributes"].get("top")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    return tops[0]


def normal(name):
    return name.lstrip("\\").replace("/", ".")


def is_flop(cell):
    return re.match(r"(SDF|DFF)\w*_ASAP7_75t_\w+$", cell["type"]) is not None


def flops_of(module):
    found = {}
    for name, cell in module["cells"].items():
        if is_flop(cell):
            found[normal(name)] = cell
    return found


def bit(cell, port):
    bits = cell["connections"].get(port, [])
    if len(bits) != 1:
        raise ValueError(f"{cell['type']} has {len(bits)} bits on {port}")
    return bits[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def truthy(value):
    return int(value, 2) != 0 if value and set(value) <= {"0", "1"} else bool(value)


def bit_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        width = len(net["bits"])
        for position, signal in enumerate(net["bits"]):
            if width == 1:
                names[signal].append(name)
            else:
                index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
                names[signal].append(f"{name}[{index}]")
    return names


COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}


# Copy groups come from the RTL, where copies are written alike. Members of a group have the same
# logic in front of D once each register they read stands for its group, and the groups are split
# from one per clock until that holds.
def make_groups(rtl_json, synth_json, groups_path, sources):
    array = array_instance(sources)
    rtl = load(rtl_json)
    cells = rtl["cells"]
    names = bit_names(rtl)

    drivers = {}
    flops = {}
    for name, cell in cells.items():
        if cell["type"].startswith("$_DFF_"):
            flops[name] = cell
            drivers[cell["connections"]["Q"][0]] = name
        else:
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for signal in cell["connections"][port]:
                        drivers[signal] = name

    in_array = {name for name, cell in flops.items()
                if any(n.startswith(array + ".") for n in names[cell["connections"]["Q"][0]])}
    if not in_array:
        fail(f"no register under {array} in {rtl_json}")
    kept = {name for name in in_array if truthy(flops[name]["attributes"].get("keep", ""))}
    kept_inputs = {flops[name]["connections"]["D"][0] for name in kept}
    candidates = sorted(name for name in in_array
                        if name in kept or flops[name]["connections"]["D"][0] in kept_inputs)

    group = {name: (flops[name]["type"], str(flops[name]["connections"]["C"][0])) for name in candidates}
    while True:
        shapes = {}
        memo = {}

        def shape(signal):
            stack = [signal]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = drivers.get(current)
                if not isinstance(current, int):
                    memo[current] = shapes.setdefault(("constant", current), len(shapes))
                elif driver is None:
                    memo[current] = shapes.setdefault(("input", current), len(shapes))
                elif driver in flops:
                    key = ("copy", group[driver]) if driver in group else ("register", current)
                    memo[current] = shapes.setdefault(key, len(shapes))
                else:
                    cell = cells[driver]
                    inputs = [signal for port, direction in sorted(cell["port_directions"].items())
                              if direction == "input" for signal in cell["connections"][port]]
                    waiting = [signal for signal in inputs if signal not in memo]
                    if waiting:
                        stack += waiting
                        continue
                    parts = [memo[signal] for signal in inputs]
                    if cell["type"] in COMMUTATIVE:
                        parts.sort()
                    output = [port for port, direction in cell["port_directions"].items() if direction == "output"]
                    position = cell["connections"][output[0]].index(current) if len(output) == 1 else current
                    memo[current] = shapes.setdefault((cell["type"], position, tuple(parts)), len(shapes))
                    stack.pop()
                    continue
                stack.pop()
            return memo[signal]

        refined = {name: (group[name], shape(flops[name]["connections"]["D"][0])) for name in candidates}
        if len(set(refined.values())) == len(set(group.values())):
            break
        group = refined

    members = defaultdict(list)
    for name in candidates:
        members[group[name]].append(name)

    # RTL registers by the names that synthesis gives their flops
    synth = load(synth_json)
    synthesized = {re.sub(r"\$_\w+_$", "", name): name for name in flops_of(synth)}
    groups = []
    merged = []
    for rtl_members in members.values():
        if len(rtl_members) < 2:
            continue
        found = []
        for name in rtl_members:
            matches = [synthesized[n] for n in names[flops[name]["connections"]["Q"][0]] if n in synthesized]
            if matches:
                found.append((name not in kept, natural(matches[0]), matches[0]))
            elif name in kept:
                merged.append(names[flops[name]["connections"]["Q"][0]][0])
        found.sort()
        if len(found) > 1:
            groups.append([entry[2] for entry in found])

    # a kept register that synthesis merged is left to the fanout check
    for name in sorted(merged, key=natural)[:10]:
        print(f"kept register {name} has no flop of its own in {synth_json}")
    print(f"FIGURE array_kept_registers_missing {len(merged)}")

    registers = sorted(flops_of(synth))
    json.dump({"array": array, "groups": groups, "registers": registers}, open(groups_path, "w"), indent=1)
    copies = sum(len(members) - 1 for members in groups)
    print(f"{len(in_array)} registers in {array}, {len(candidates)} kept or loaded like a kept one, "
          f"{len(groups)} copy groups with {copies} copies")


def clock_root(drivers, cells, signal):
    inverted = False
    while signal in drivers and cells[drivers[signal]]["type"] == "$_NOT_":
        signal = bit(cells[drivers[signal]], "A")
        inverted = not inverted
    return signal, inverted


# next-state proof on a netlist
def prove(netlist_json, groups_path, work):
    module = load(netlist_json)
    cells = module["cells"]
    saved = json.load(open(groups_path))
    array = saved["array"]
    groups = saved["groups"]
    synthesized = set(saved["registers"])
    flops = flops_of(module)

    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for signal in cell["connections"][port]:
                    drivers[signal] = name

    # removed copies and unmatched new registers count as differing
    missing = [name for members in groups for name in members if name not in flops]
    for name in missing[:10]:
        print(f"{name} is not in {netlist_json}")
    groups = [[name for name in members if name in flops] for members in groups]
    groups = [members for members in groups if len(members) > 1]

    # clones added by the back end, found by their shared input
    group_of = {name: index for index, members in enumerate(groups) for name in members}
    by_input = defaultdict(list)
    for name, cell in flops.items():
        if name.startswith(array + "."):
            by_input[bit(cell, "D")].append(name)
    clones = 0
    for name, cell in sorted(flops.items()):
        if name in synthesized:
            continue
        partners = [other for other in by_input.get(bit(cell, "D"), []) if other != name and other in synthesized]
        if not partners:
            if name.startswith(array + "."):
                print(f"{name} is not in the synthesized netlist and shares its input with no register of the array")
                missing.append(name)
            continue
        original = partners[0]
        if original in group_of:
            groups[group_of[original]].append(name)
        else:
            group_of[original] = len(groups)
            groups.append([original])
            groups[-1].append(name)
        group_of[name] = group_of[original]
        clones += 1

    for members in groups:
        root = clock_root(drivers, cells, bit(flops[members[0]], "CLK"))
        for name in members[1:]:
            if clock_root(drivers, cells, bit(flops[name], "CLK")) != root:
                fail(f"{name} is not clocked like its original {members[0]}")

    # Each copy reads its original's output instead of its own, which is the induction hypothesis.
    # Every other flop output is a free variable.
    replace = {}
    for members in groups:
        original = flops[members[0]]["connections"].get("QN", [])
        for name in members[1:]:
            output = flops[name]["connections"].get("QN", [])
            if output and original:
                replace[output[0]] = original[0]

    cone = set()
    pending = [bit(flops[name], "D") for members in groups for name in members]
    seen = set()
    while pending:
        signal = pending.pop()
        signal = replace.get(signal, signal)
        if signal in seen or not isinstance(signal, int):
            continue
        seen.add(signal)
        driver = drivers.get(signal)
        if driver is None or not cells[driver]["type"].startswith("$_"):
            continue
        cone.add(driver)
        cell = cells[driver]
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                pending += cell["connections"][port]

    miter_cells = {}
    for name in cone:
        cell = cells[name]
        miter_cells[name] = {
            "type": cell["type"],
            "port_directions": cell["port_directions"],
            "connections": {port: [replace.get(signal, signal) for signal in signals]
                            for port, signals in cell["connections"].items()},
        }
    next_bit = 1 + max([signal for cell in cells.values() for signals in cell["connections"].values()
                        for signal in signals if isinstance(signal, int)] + [1])
    outputs = []
    pairs = []
    for members in groups:
        for name in members[1:]:
            miter_cells[f"xor_{len(outputs)}"] = {
                "type": "$_XOR_",
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [bit(flops[members[0]], "D")], "B": [bit(flops[name], "D")], "Y": [next_bit]},
            }
            outputs.append(next_bit)
            pairs.append((members[0], name))
            next_bit += 1

    used = {signal for cell in miter_cells.values() for signals in cell["connections"].values()
            for signal in signals if isinstance(signal, int)}
    netnames = {f"n{signal}": {"bits": [signal]} for signal in sorted(used)}
    netnames["mismatch"] = {"bits": outputs}
    miter = {"modules": {"miter": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"mismatch": {"direction": "output", "bits": outputs}},
        "cells": miter_cells,
        "netnames": netnames,
    }}}
    json.dump(miter, open(f"{work}/miter.json", "w"))

    copies = sum(len(members) - 1 for members in groups)
    print(f"{netlist_json}: {len(groups)} copy groups, {copies} copies ({clones} added after synthesis), "
          f"{len(cone)} gates in their input cones")

    if not pairs:
        print(f"differing copies: {len(missing)}, no copy left to prove")
        return
    script = f"read_json {work}/miter.json; hierarchy -top miter; sat -prove mismatch 0 -show mismatch"
    run = subprocess.run(["yosys", "-q", "-l", f"{work}/sat.log", "-p", script], capture_output=True, text=True)
    log = open(f"{work}/sat.log").read()
    if "SAT proof finished - no model found: SUCCESS!" in log:
        print(f"every copy computes the next state of its original ({copies} proved)")
        print(f"differing copies: {len(missing)}")
        return
    values = re.search(r"\\mismatch\s+\S+\s+\S+\s+([01]+)\s*$", log, re.M)
    if "SAT proof finished - model found: FAIL!" not in log or not values:
        print(run.stdout + run.stderr)
        fail(f"the proof did not finish, see {work}/sat.log")
    differing = len(missing)
    for index, value in enumerate(reversed(values.group(1))):
        if value == "1":
            differing += 1
            if differing <= 10:
                print(f"{pairs[index][1]} can take another next state than {pairs[index][0]}")
    print(f"differing copies: {differing}, from one counterexample in {work}/sat.log")


if __name__ == "__main__":
    if len(sys.argv) > 5 and sys.argv[1] == "groups":
        make_groups(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 5 and sys.argv[1] == "prove":
        prove(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        fail(usage)
