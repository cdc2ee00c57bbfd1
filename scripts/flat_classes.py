"""Worst model-against-flat differences by port class, from the port tables of the flat check.

Reads the port_flat*.txt tables that scripts/flat_compare.tcl writes (one table per check and
corner, rows of port, direction, clock, flat and model slack at clk_axi +20 and -20 ps, and their
differences) and prints an RST list-table with a row for each port class and a column for each
check, holding the worst kinder and the worst harsher difference in ps ("kinder / harsher"; a
negative figure means the model is never that way), and a last row over every port with the ports
that set them. Usage: python3 scripts/flat_classes.py TABLE... > excerpt.rst
"""
import re
import sys

CLASSES = [
    ("resets and scan_en", lambda p, d: p in ("rst_n", "scan_en") or p.startswith("s_axi_aresetn")),
    ("``vis_*`` inputs", lambda p, d: p.startswith("vis_") and d == "input"),
    ("``vis_*`` outputs", lambda p, d: p.startswith("vis_") and d == "output"),
    ("``cor_*`` inputs", lambda p, d: p.startswith("cor_") and d == "input"),
    ("``cor_*`` outputs", lambda p, d: p.startswith("cor_") and d == "output"),
    ("``jm_*`` inputs", lambda p, d: p.startswith("jm_") and d == "input"),
    ("``jm_*`` outputs", lambda p, d: p.startswith("jm_") and d == "output"),
    ("``s_axi_*`` inputs", lambda p, d: p.startswith("s_axi_") and d == "input"),
    ("``s_axi_*`` outputs", lambda p, d: p.startswith("s_axi_") and d == "output"),
    ("scan inputs", lambda p, d: p.startswith("scan_in")),
    ("scan outputs", lambda p, d: p.startswith("scan_out")),
]
HEADER = re.compile(r"^(setup|hold) at (slow|fast)(, (\w+) top)?")


def port_class(port, direction):
    for name, test in CLASSES:
        if test(port, direction):
            return name
    sys.exit(f"no class for {port} ({direction})")


def read(path):
    tables = []
    current = None
    with open(path) as table:
        for line in table:
            match = HEADER.match(line)
            if match:
                current = {"check": match.group(1), "corner": match.group(2), "top": match.group(4) or "flops", "rows": {}}
                tables.append(current)
                continue
            fields = line.split()
            if not fields or fields[0] == "port" or current is None:
                continue
            if len(fields) != 9:
                sys.exit(f"cannot read '{line.strip()}' of {path}")
            port, direction = fields[0], fields[1]
            values = [float(v) for v in fields[7:9] if v != "-"]
            if not values:
                continue
            entry = current["rows"].setdefault(port_class(port, direction), [])
            entry.extend((v, port) for v in values)
    if not tables:
        sys.exit(f"no table in {path}")
    return tables


def cell(values):
    kinder = max(values)[0]
    harsher = -min(values)[0]
    return f"{kinder:.1f} / {harsher:.1f}"


def main():
    tables = [table for path in sys.argv[1:] for table in read(path)]
    if not tables:
        sys.exit("usage: flat_classes.py TABLE...")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Port class")
    for table in tables:
        corner = "SS" if table["corner"] == "slow" else "FF"
        print(f"     - {table['check'].capitalize()} {corner}, {table['top']}")
    for name, _ in CLASSES:
        if not any(name in table["rows"] for table in tables):
            continue
        print(f"   * - {name}")
        for table in tables:
            values = table["rows"].get(name)
            print(f"     - {cell(values) if values else '-'}")
    print("   * - every port")
    for table in tables:
        values = [v for rows in table["rows"].values() for v in rows]
        kinder = max(values)
        harsher = min(values)
        print(f"     - {cell(values)} ({kinder[1]}; {harsher[1]})")


if __name__ == "__main__":
    main()
