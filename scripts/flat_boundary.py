import re
import sys


# With top_ports, each port net ends on a port of the top of the same name (flat_top_limits), else
# on the top's flop of the port (flat_top).
def read_ports(path, top_ports):
    ends = {}
    with open(path) as table:
        for line in table:
            bit, direction, _clock, flop = line.split()
            base, _, index = bit.partition("[")
            if top_ports:
                ends[bit] = (bit, bit, "I" if direction == "input" else "O", "*P")
                continue
            net = "top_" + base + ("[" + index if index else "")
            ends[bit] = (net, flop + (":QN" if direction == "input" else ":D"), "O" if direction == "input" else "I", "*I")
    for port in ("clk", "s_axi_aclk"):
        ends[port] = (port + "_block", port + "_block_buffer:Y", "O", "*I")
    return ends


# OpenSTA keeps the parasitics that read_spef -path reads for a port net on the net inside the
# instance, but times the net from the top net that holds its driver, which then has none. Each port
# net is written again as its top net, the port node on the top's flop or clock buffer pin.
def main():
    spef_path, ports_path, out_path, instance = sys.argv[1:5]
    top_ports = sys.argv[5:6] == ["top_ports"]
    ends = read_ports(ports_path, top_ports)
    names = {}
    written = set()
    header = []
    node = re.compile(r"\*(\d+)((?::\S+)?)")
    # The block's SPEF names its flat instances with a bare divider, which read_spef -path takes as
    # one name. Under the top they must be escaped, or the reader looks for a hierarchy.
    divider = re.compile(r"(?<!\\)/")

    def rename(token, net_index, port, top_net, top_pin):
        if token == port:
            return top_pin
        match = node.fullmatch(token)
        if match:
            index, suffix = match.groups()
            if index == net_index:
                return top_net + suffix
            return instance + "/" + divider.sub(r"\\/", names[index]) + suffix
        return instance + "/" + divider.sub(r"\\/", token)

    with open(spef_path) as spef, open(out_path, "w") as out:
        line = spef.readline()
        while line and not line.startswith("*NAME_MAP"):
            header.append(re.sub(r'^\*DESIGN .*', '*DESIGN "flat_top"', line))
            line = spef.readline()
        out.writelines(header)
        for line in spef:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0][1:]] = fields[1]
        block = [line]
        for line in spef:
            if not block and not line.startswith("*D_NET"):
                if line.strip():
                    sys.exit(f"cannot read line '{line.strip()}' of {spef_path}")
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue
            ports = [fields[1] for fields in (text.split() for text in block) if fields and fields[0] == "*P"]
            if len(ports) > 1:
                sys.exit(f"{block[0].split()[1]} joins the ports {' '.join(ports)}")
            if ports:
                port = ports[0]
                if port not in ends:
                    sys.exit(f"port {port} of the SPEF is not in {ports_path}")
                top_net, top_pin, direction, kind = ends[port]
                net_index = block[0].split()[1][1:]
                section = None
                for text in block:
                    fields = text.split()
                    if not fields:
                        out.write(text)
                    elif fields[0] == "*D_NET":
                        out.write(f"*D_NET {top_net} {fields[2]}\n")
                    elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                        section = fields[0]
                        out.write(text)
                    elif fields[0] == "*P":
                        out.write(f"{kind} {top_pin} {direction}\n")
                    elif fields[0] == "*I":
                        fields[1] = rename(fields[1], net_index, port, top_net, top_pin)
                        out.write(" ".join(fields) + "\n")
                    elif section in ("*CAP", "*RES"):
                        last = len(fields) - 1
                        fields[1:last] = [rename(token, net_index, port, top_net, top_pin) for token in fields[1:last]]
                        out.write(" ".join(fields) + "\n")
                    else:
                        sys.exit(f"cannot read line '{text.strip()}' of {spef_path}")
                written.add(port)
            block = []
    print(f"{len(written)} port nets of {spef_path} written as top nets to {out_path}")


if __name__ == "__main__":
    main()
