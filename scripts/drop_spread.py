#!/usr/bin/env python3
import argparse
import array
import collections
import re
import subprocess
import sys

NODE = r"((?:Node|ITermNode|BPinNode)_(M\d+)_(-?\d+)_(-?\d+))"
RESISTOR = re.compile(rf"^R\d+ {NODE} {NODE} R=([0-9.eE+-]+)$")
SINK = re.compile(rf"^I\d+ {NODE} 0 DC ([0-9.eE+-]+)$")
SOURCE = re.compile(rf"^V\d+ {NODE} 0 DC ([0-9.eE+-]+)$")
SINK_NAME = re.compile(r"^\* Sink for (\S+)$")
COMMENTS = re.compile(r"^\* (Netlist for \S+ on \S+|Resistive network|Sinks|Sources|Footer)$")
FOOTER = {".OPTION NUMDGT=6", ".OP", ".SAVE TYPE=IC FILE=compare.ic", ".END"}

# Agreement with the grid analysis on the unmodified network. The deck holds
# every current to four digits, so the partitions' own currents are written
# at full precision in both decks.
MATCH_UV = 2.0

# A solve on V7's final database took longer than 600 s with sign-off
# running beside it.
TIMEOUT_S = 2400


def fail(message):
    print(f"drop_spread: FAIL, {message}")
    sys.exit(1)


def read_deck(path):
    resistors, sinks, sources = [], [], []
    sink_owner = None
    owners = {}
    with open(path) as deck:
        for number, line in enumerate(deck, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if match := RESISTOR.match(line):
                resistors.append((match[1], match[5], float(match[9])))
            elif match := SINK.match(line):
                if sink_owner is None:
                    fail(f"{path}:{number}: a sink without its instance")
                sinks.append([match[1], float(match[5]), sink_owner])
                owners[sink_owner] = len(sinks) - 1
                sink_owner = None
            elif match := SOURCE.match(line):
                sources.append((match[1], float(match[5])))
            elif match := SINK_NAME.match(line):
                sink_owner = match[1]
            elif COMMENTS.match(line) or line in FOOTER:
                continue
            else:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not resistors or not sources:
        fail(f"{path}: no resistors or no sources")
    return resistors, sinks, sources, owners


def read_crossings(path):
    crossings = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            crossings[fields[0]].append(tuple(int(value) for value in fields[1:]))
    return crossings


def read_raw(path):
    with open(path, "rb") as file:
        data = file.read()
    end = data.find(b"Binary:\n")
    if end < 0:
        fail(f"{path}: no binary section")
    header = data[:end].decode()
    count = int(re.search(r"^No\. Variables: (\d+)$", header, re.M)[1])
    if int(re.search(r"^No\. Points: (\d+)$", header, re.M)[1]) != 1:
        fail(f"{path}: not a single operating point")
    names = re.findall(r"^\t(\d+)\t(\S+)\t(\S+)$", header, re.M)
    if len(names) != count:
        fail(f"{path}: {len(names)} of {count} variables named")
    values = array.array("d")
    values.frombytes(data[end + 8:])
    if len(values) != count:
        fail(f"{path}: {len(values)} values for {count} variables")
    voltages = {}
    for (index, name, kind), value in zip(names, values):
        if kind == "voltage":
            voltages[name[2:-1]] = value
    return voltages


def solve(path, title, resistors, sinks, sources):
    raw = path[:-3] + ".raw"
    with open(path, "w") as deck:
        deck.write(f"* {title}\n")
        for number, (node0, node1, value) in enumerate(resistors):
            deck.write(f"R{number} {node0} {node1} {value!r}\n")
        for number, (node, current) in enumerate(sinks):
            deck.write(f"I{number} {node} 0 DC {current!r}\n")
        for number, (node, voltage) in enumerate(sources):
            deck.write(f"V{number} {node} 0 DC {voltage!r}\n")
        deck.write(f".options klu\n.control\nop\nset filetype=binary\nwrite {raw}\n.endc\n.end\n")
    try:
        result = subprocess.run(["ngspice", "-b", path], capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"ngspice took more than {TIMEOUT_S} s on {path}")
    with open(path[:-3] + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"error|singular|not converge", result.stdout + result.stderr, re.I):
        fail(f"ngspice stopped on {path}, see {path[:-3]}.log")
    voltages = read_raw(raw)
    nodes = {node for resistor in resistors for node in resistor[:2]}
    if len(voltages) < len(nodes):
        fail(f"{raw}: {len(voltages)} node voltages for {len(nodes)} nodes")
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--psm-voltages", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--lane-current", type=float, required=True)
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    resistors, sinks, sources, owners = read_deck(args.deck)
    supplies = {voltage for node, voltage in sources}
    if len(supplies) != 1:
        fail(f"{args.deck}: sources at {sorted(supplies)} V")
    supply = supplies.pop()

    # partitions' own nodes
    crossings = read_crossings(args.crossings)
    lane_nodes = {}
    for lane in crossings:
        index = owners.get(f"{lane}/{args.net}")
        if index is None:
            fail(f"{args.deck}: no sink for {lane}/{args.net}")
        node, current, owner = sinks[index]
        if abs(abs(current) / args.lane_current - 1) > 1e-3:
            fail(f"{args.deck}: {lane} draws {current} A, not {args.lane_current:.6g} A")
        sinks[index][1] = current = args.lane_current if current > 0 else -args.lane_current
        lane_nodes[node] = (lane, current)
    cell_sinks = [(node, current) for node, current, owner in sinks if node not in lane_nodes]

    # unmodified network
    voltages = solve(f"{args.out}/{args.net}_psm.sp", f"{args.net} grid as the grid analysis wrote it",
                     resistors, [(node, current) for node, current, owner in sinks], sources)
    mismatch, compared = 0.0, 0
    with open(args.psm_voltages) as file:
        if not file.readline().startswith("Instance,Terminal,Layer,X location,Y location,Voltage"):
            fail(f"{args.psm_voltages}: not a voltage file")
        for number, line in enumerate(file, 2):
            fields = line.strip().split(",")
            if len(fields) != 6:
                fail(f"{args.psm_voltages}:{number}: unparsed line: {line.strip()}")
            x, y = (round(float(value) * args.dbu) for value in fields[3:5])
            node = f"itermnode_{fields[2].lower()}_{x}_{y}"
            if node not in voltages:
                fail(f"{args.psm_voltages}:{number}: no node {node} in the network")
            mismatch = max(mismatch, abs(abs(voltages[node] - supply) - abs(float(fields[5]) - supply)))
            compared += 1
    if compared == 0:
        fail(f"{args.psm_voltages}: no instance voltages")
    psm_worst = max(abs(value - supply) for name, value in voltages.items() if name.startswith("node_"))

    # Without the partitions' nodes, a pin strap that no via stack reaches is
    # left floating. Such shapes are dropped, since ngspice would step its way
    # through a singular matrix for hours.
    kept = [resistor for resistor in resistors if resistor[0] not in lane_nodes and resistor[1] not in lane_nodes]
    root = {}

    def find(node):
        while root.setdefault(node, node) != node:
            root[node] = root[root[node]]
            node = root[node]
        return node

    for node0, node1, value in kept:
        root[find(node0)] = find(node1)
    fed = {find(node) for node, voltage in sources}
    floating = {node for node in root if find(node) not in fed}
    unreached = len({node for resistor in resistors for node in resistor[:2]}) - len(lane_nodes) - len(root) + len(floating)
    if loaded := [node for node, current in cell_sinks if node not in root or node in floating]:
        fail(f"{len(loaded)} cell sinks without a path to a feed point, first {loaded[0]}")
    kept = [resistor for resistor in kept if resistor[0] not in floating]

    # partitions' current at the crossings that a via stack lands on
    nodes_by_x = collections.defaultdict(list)
    for node in root:
        fields = node.split("_")
        if fields[0] == "Node" and fields[1] == "M5" and node not in floating:
            nodes_by_x[int(fields[2])].append((int(fields[3]), node))
    spread = []
    counts = {}
    unfed = 0
    for node, (lane, current) in lane_nodes.items():
        landings = []
        for x_min, y_min, x_max, y_max in crossings[lane]:
            landing = [name for x in range(x_min, x_max + 1) for y, name in nodes_by_x.get(x, ())
                       if y_min <= y <= y_max]
            if landing:
                landings.append(landing)
            else:
                unfed += 1
        if not landings:
            fail(f"no via stack lands on a pin strap of {lane}")
        counts[lane] = len(landings)
        spread += [(name, current / len(landings) / len(landing)) for landing in landings for name in landing]
    voltages = solve(f"{args.out}/{args.net}_spread.sp", f"{args.net} grid with the partitions' current at their strap crossings",
                     kept, cell_sinks + spread, sources)
    worst_node = max(voltages, key=lambda name: abs(voltages[name] - supply))
    worst = abs(voltages[worst_node] - supply)
    cells = sum(abs(current) for node, current in cell_sinks)
    lanes = sum(abs(current) for node, current in spread)

    print(f"{args.net} supply {supply:.4f} V, partitions {lanes * 1e3:.2f} mA, other cells {cells * 1e3:.2f} mA, "
          f"{min(counts.values())} to {max(counts.values())} fed crossings a partition, {unfed} crossings without a via stack, "
          f"{len(spread)} landing nodes, {unreached} pin nodes without a via stack left out")
    print(f"{args.net} one node a partition: worst {psm_worst * 1e3:.3f} mV, "
          f"{compared} instance nodes within {mismatch * 1e6:.2f} uV of the grid analysis")
    layer, x, y = worst_node.split("_")[1:]
    print(f"{args.net} spread: worst {worst * 1e3:.3f} mV at {layer.upper()} "
          f"({int(x) / args.dbu:.3f}, {int(y) / args.dbu:.3f}) um")
    if mismatch * 1e6 > MATCH_UV:
        fail(f"{args.net}: the unmodified network differs from the grid analysis by {mismatch * 1e6:.2f} uV")
    print(f"result {args.net} {worst * 1e3:.4f} {psm_worst * 1e3:.4f}")


if __name__ == "__main__":
    main()
