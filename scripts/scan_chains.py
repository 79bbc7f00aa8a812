#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Trace the scan chains of a flat netlist from scan_out back to scan_in.")
parser.add_argument("netlist")
parser.add_argument("--top", default="dravite_vqe")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--flow-list", help="the chain list that the flow printed, compared when given")
parser.add_argument("--table", required=True, help="chain table for the testbench ($readmemh)")
parser.add_argument("--report", required=True)
args = parser.parse_args()

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")

faults = []

# NETLIST
with open(args.netlist) as handle:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S", text)

def strip(name):
    return name[1:] if name.startswith("\\") else name

def net_expression(position):
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            net, position = net_expression(position)
            nets += net
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    name = strip(tokens[position])
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return [name], position

cells = {}
pins = {}
ports = {}
aliases = {}
position = 0
in_top = False
while position < len(tokens):
    token = tokens[position]
    if token == "module":
        in_top = strip(tokens[position + 1]) == args.top
        position = tokens.index(";", position) + 1
    elif token == "endmodule":
        in_top = False
        position += 1
    elif not in_top:
        position += 1
    elif token in ("input", "output", "inout", "wire"):
        end = tokens.index(";", position)
        width = 1
        body = tokens[position + 1:end]
        if body and body[0] == "[":
            width = int(body[1]) - int(body[3]) + 1
            body = body[5:]
        for name in body:
            if name != "," and token != "wire":
                name = strip(name)
                ports[name] = token
                if width > 1:
                    for bit in range(width):
                        ports[f"{name}[{bit}]"] = token
        position = end + 1
    elif token == "assign":
        left, position = net_expression(position + 1)
        right, position = net_expression(position + 1)
        for target, source in zip(left, right):
            aliases[target] = source
        position += 1
    else:
        cell = token
        instance = strip(tokens[position + 1])
        position += 3
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                nets = []
            else:
                nets, position = net_expression(position)
            connections[pin] = nets
            position += 1
        position += 2
        cells[instance] = cell
        pins[instance] = connections

if not cells:
    sys.exit(f"FAIL: no instances of module {args.top} in {args.netlist}")

def resolve(net):
    while net in aliases:
        net = aliases[net]
    return net

driver = {}
for instance, connections in pins.items():
    for pin, nets in connections.items():
        if pin in OUTPUT_PINS:
            for net in nets:
                driver[resolve(net)] = (instance, pin)

def single(instance, pin):
    nets = pins[instance].get(pin, [])
    return resolve(nets[0]) if len(nets) == 1 else None

# BACKWARD TRACE
# Buffers and inverters are passed, counting inversions. The trace ends at a port
# or at the output pin of any other cell.
def trace(net):
    inversions = 0
    for _ in range(256):
        net = resolve(net)
        if net not in driver:
            return ("port" if ports.get(net) == "input" else "undriven", net, None, inversions)
        instance, pin = driver[net]
        cell = cells[instance]
        if not TRANSPARENT.match(cell):
            return ("cell", net, instance, inversions)
        if INVERTING.match(cell):
            inversions += 1
        net = single(instance, "A")
        if net is None:
            return ("undriven", net, instance, inversions)
    return ("loop", net, None, inversions)

def clock_root(instance):
    net = single(instance, "CLK")
    for _ in range(64):
        kind, net, source, _ = trace(net)
        if kind == "port":
            return net
        if kind == "cell" and CLOCK_GATE.match(cells[source]):
            net = single(source, "CLK")
            continue
        return f"{kind}:{source or net}"
    return "loop"

# CHAINS
scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell)}
chains = []
for index in range(args.chains):
    kind, net, gate, inversions = trace(f"scan_out[{index}]")
    if kind != "cell" or not cells[gate].startswith("AND2"):
        faults.append(f"chain {index}: scan_out[{index}] is not driven through an AND2 gate ({kind} {gate or net})")
        chains.append(None)
        continue
    enable_side = [pin for pin in ("A", "B") if trace(single(gate, pin))[:2] == ("port", "scan_en")
                   and trace(single(gate, pin))[3] % 2 == 0]
    if len(enable_side) != 1:
        faults.append(f"chain {index}: output gate {gate} has no single input from scan_en")
        chains.append(None)
        continue
    net = single(gate, "B" if enable_side[0] == "A" else "A")

    flops = []
    while True:
        kind, net, source, stage_inversions = trace(net)
        inversions += stage_inversions
        if kind == "port":
            break
        if kind != "cell" or source not in scan_flops or driver[net][1] != "QN":
            faults.append(f"chain {index}: broken at {source or net} ({kind})")
            break
        if source in flops:
            faults.append(f"chain {index}: loops at {source}")
            break
        flops.append(source)
        inversions += 1
        net = single(source, "SI")
    if kind != "port":
        chains.append(None)
        continue
    if net != f"scan_in[{index}]":
        faults.append(f"chain {index}: starts at {net}, not scan_in[{index}]")
    flops.reverse()
    clocks = sorted({clock_root(flop) for flop in flops})
    chains.append({"flops": flops, "inversion": inversions % 2, "clocks": clocks})

# COVERAGE AND SCAN ENABLE
chained = [flop for chain in chains if chain for flop in chain["flops"]]
if len(chained) != len(set(chained)):
    faults.append("a scan flop sits in two chains")
unchained = scan_flops - set(chained)
if unchained:
    faults.append(f"{len(unchained)} scan flops in no chain, e.g. {sorted(unchained)[:3]}")

def from_scan_enable(instance):
    kind, net, _, inversions = trace(single(instance, "SE"))
    return kind == "port" and net == "scan_en" and inversions % 2 == 0

gates = sorted(name for name, cell in cells.items() if CLOCK_GATE.match(cell))
for kind, members in (("scan flop", sorted(scan_flops)), ("clock gate", gates)):
    wrong = [name for name in members if not from_scan_enable(name)]
    if wrong:
        faults.append(f"{len(wrong)} {kind}s have SE off scan_en, e.g. {wrong[:3]}")
for chain_index, chain in enumerate(chains):
    if chain and (len(chain["clocks"]) != 1 or chain["clocks"][0] not in ("core_clk", "ctrl_clk")):
        faults.append(f"chain {chain_index}: clocked from {chain['clocks']}")

# FLOW'S LIST
# The flow prints one row per chain: index, clock, flop count, first ... last.
compared = "not compared (no list given)"
if args.flow_list:
    differences = []
    try:
        with open(args.flow_list) as handle:
            rows = {int(line.split()[0]): line.split() for line in handle if re.match(r"^\d+\s", line)}
    except (OSError, ValueError) as error:
        rows = {}
        differences.append(f"flow chain list unreadable: {error}")
    if len(rows) != args.chains:
        differences.append(f"flow list has {len(rows)} chains, expected {args.chains}")
    for index, chain in enumerate(chains):
        row = rows.get(index)
        if not chain or row is None or len(row) < 6:
            continue
        listed = (row[1], int(row[2]), row[3].replace("\\", ""), row[5].replace("\\", ""))
        traced = (chain["clocks"][0], len(chain["flops"]), chain["flops"][0], chain["flops"][-1])
        if listed != traced:
            differences.append(f"chain {index}: flow list {listed} but netlist {traced}")
    faults += differences
    compared = f"{'differs from' if differences else 'agrees with'} {args.flow_list}"

# OUTPUT
with open(args.table, "w") as table:
    table.write(f"// {args.netlist}: length and inversion of each chain\n")
    for index, chain in enumerate(chains):
        length, inversion = (len(chain["flops"]), chain["inversion"]) if chain else (0, 0)
        table.write(f"{length:x} {inversion:x}\n")

with open(args.report, "w") as report:
    report.write(f"netlist {args.netlist}\n")
    report.write(f"{len(scan_flops)} scan flops, {len(gates)} clock gates, flow list {compared}\n")
    report.write(f"{'chain':<6} {'clock':<9} {'flops':>6} {'inverts':>7}  first ... last\n")
    for index, chain in enumerate(chains):
        if chain:
            report.write(f"{index:<6} {','.join(chain['clocks']):<9} {len(chain['flops']):>6} "
                         f"{chain['inversion']:>7}  {chain['flops'][0]} ... {chain['flops'][-1]}\n")
        else:
            report.write(f"{index:<6} broken\n")
    for fault in faults:
        report.write(f"FAULT {fault}\n")
    report.write("FAIL\n" if faults else "PASS\n")

with open(args.report) as report:
    sys.stdout.write(report.read())
sys.exit(1 if faults else 0)
