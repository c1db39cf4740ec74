# Parasitics of the row's seam nets, joined from the copies' port nets
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("copy_spef")
parser.add_argument("output")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--signals", nargs="+",
                    default=["polarity", "pulse", "segment_sync", "packet_sync"])
args = parser.parse_args()

# A copy's SPEF ends each port net at the copy's edge. Read once for each
# copy, a seam net keeps only the driving copy's part as resistors, and the
# receiving copy's wire is left as bare capacitance. Here each seam net is
# written whole: the east_ net of copy c and the west_ net of copy c + 1,
# joined where their port nodes meet. Couplings to other nets count as
# capacitance to ground, as the timer takes them anyway.
ports = {f"{side}_{signal}" for side in ("east", "west") for signal in args.signals}
header = []
names = {}
blocks = {}
with open(args.copy_spef) as file:
    in_header = True
    current = None
    for line in file:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            in_header = False
        elif in_header:
            if fields and fields[0] in ("*SPEF", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT",
                                        "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DESIGN_FLOW"):
                header.append(line.rstrip("\n"))
        elif line.startswith("*D_NET"):
            name = names.get(fields[1], fields[1])
            current = name if name in ports else None
            if current:
                blocks[current] = (fields[1], [])
        elif current:
            blocks[current][1].append(fields)
            if line.startswith("*END"):
                current = None
        elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[0]] = fields[1]

missing = ports - blocks.keys()
if missing:
    raise SystemExit(f"seam_spef: no net for {', '.join(sorted(missing))} in {args.copy_spef}")


def read_net(port, copy, net_name, offset):
    """Connections, ground capacitance by node and resistors of one port net,
    with its nodes named as in the row"""
    index, lines = blocks[port]

    def rename(node):
        if node == port:
            return f"{net_name}:0"
        owner, _, suffix = node.partition(":")
        if owner == index:
            return f"{net_name}:{offset + int(suffix)}"
        return f"u_copy_{copy}/{names.get(owner, owner)}:{suffix}"

    own = {port} | {fields[1] for fields in lines if fields and fields[0] == "*I"}
    conns, grounds, resistors = [], {}, []
    section = None
    for fields in lines:
        if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            continue
        if section == "*CONN" and fields and fields[0] == "*I":
            conns.append(" ".join(["*I", rename(fields[1]), *fields[2:]]))
        if section == "*CAP" and len(fields) == 3:
            node = rename(fields[1])
            grounds[node] = grounds.get(node, 0.0) + float(fields[2])
        elif section == "*CAP" and len(fields) == 4:
            node = next(node for node in fields[1:3] if node in own or node.startswith(index + ":"))
            grounds[rename(node)] = grounds.get(rename(node), 0.0) + float(fields[3])
        elif section == "*RES" and len(fields) == 4:
            resistors.append((rename(fields[1]), rename(fields[2]), fields[3]))
    return conns, grounds, resistors


out = [*header, '*DESIGN "sts_che_row"', ""]
for seam in range(args.copies - 1):
    for signal in args.signals:
        net_name = f"u_copy_{seam}/east_{signal}"
        conns, grounds, resistors = [], {}, []
        for port, copy, offset in ((f"east_{signal}", seam, 0), (f"west_{signal}", seam + 1, 10000)):
            net_conns, net_grounds, net_resistors = read_net(port, copy, net_name, offset)
            conns += net_conns
            resistors += net_resistors
            for node, value in net_grounds.items():
                grounds[node] = grounds.get(node, 0.0) + value
        out.append(f"*D_NET {net_name} {sum(grounds.values()):.6g}")
        out.append("*CONN")
        out += conns
        out.append("*CAP")
        out += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(grounds.items(), 1)]
        out.append("*RES")
        out += [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(resistors, 1)]
        out += ["*END", ""]

with open(args.output, "w") as file:
    file.write("\n".join(out))
print(f"seam_spef: {(args.copies - 1) * len(args.signals)} seam nets written to {args.output}")
