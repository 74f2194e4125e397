#!/usr/bin/env python3
"""Split a partition's static IR drop at the top into the part of each layer and via.

Reads one rail of a sign-off run's ir folder (the current in every resistor,
and the solver's script for layer resistances and feed points) and the top's
DEF for strap widths and via arrays. The drop from a pin's current injection
node to the feed points is the least sum of |I| R over any path, since a
path that follows the current is the only one without detours against it.
Each pin's least path is found and its resistors are summed by layer. The
script fails if the worst pin's sum differs from the solver's own figure for
the instance by more than 5%.
"""

import argparse
import collections
import heapq
import re
import sys

UNITS = 1000


def fail(message):
    sys.exit(f"ir_layers: {message}")


def read_solver_script(path):
    text = open(path).read()
    ohms = re.search(r'set ::so::ohms \[list (.*?)\]\n', text)
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    sources = re.search(r'set ::so::sources \[list (.*)\]\n', text)
    if not (ohms and volts and sources):
        fail(f"{path}: no layer resistances, voltage or sources")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    resistance = {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
    boxes = [tuple(int(v) / UNITS for v in box)
             for box in re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources.group(1))]
    if not boxes:
        fail(f"{path}: no M9 feed points read")
    return resistance, float(volts.group(1)), boxes


def read_def(path, net):
    """Usual strap width of each layer, via arrays of the net and placed instances."""
    via_shapes = {}
    widths = collections.defaultdict(collections.Counter)
    vias = []
    instances = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith("VIAS"):
            section = "vias"
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("SPECIALNETS"):
            section = "special"
        elif line.startswith("END "):
            section = None
        elif section == "vias":
            match = re.match(r'\s*- (via\d_\d_(\d+)_(\d+)_\S*) .*ROWCOL (\d+) (\d+)', line)
            if match:
                via_shapes[match.group(1)] = (int(match.group(2)) / UNITS, int(match.group(3)) / UNITS,
                                              int(match.group(4)) * int(match.group(5)))
        elif section == "components":
            match = re.match(r'\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if match:
                instances[match.group(1)] = (match.group(2), int(match.group(3)) / UNITS,
                                             int(match.group(4)) / UNITS, match.group(5))
        elif section == "special":
            match = re.match(r'\s*- (\S+)', line)
            if match:
                current = match.group(1)
                continue
            if current != net:
                continue
            wire = re.search(r'(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', line)
            via = re.search(r'(M\d) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (via(\d)_[^\s;]+)\s*;?\s*$', line)
            if wire:
                widths[wire.group(1)][int(wire.group(2)) / UNITS] += 1
            elif via:
                vias.append((int(via.group(5)), int(via.group(2)) / UNITS, int(via.group(3)) / UNITS, via.group(4)))
    if not widths:
        fail(f"{path}: no special wires of {net}")
    strap_width = {layer: counter.most_common(1)[0][0] for layer, counter in widths.items()}
    arrays = []
    for lower, x, y, name in vias:
        if name not in via_shapes:
            fail(f"{path}: via {name} has no cut array")
        width, height, cuts = via_shapes[name]
        arrays.append((lower, x, y, width / 2, height / 2, cuts))
    return strap_width, arrays, instances


def read_lef_pins(path, net):
    text = open(path).read()
    size = re.search(r'SIZE (\S+) BY (\S+)', text)
    pin = re.search(rf'PIN {net}\b(.*?)END {net}', text, re.S)
    if not (size and pin):
        fail(f"{path}: no size or pin {net}")
    rects = [tuple(float(v) for v in r) for r in re.findall(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', pin.group(1))]
    return (float(size.group(1)), float(size.group(2))), rects


def place(rect, origin, size, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"orientation {orient} not handled")
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir", help="sign-off run's ir folder")
    parser.add_argument("net")
    parser.add_argument("def_file", help="the top's DEF that the run judged")
    parser.add_argument("instance", help="partition instance, for example u_slice0")
    parser.add_argument("lef", help="the partition's LEF")
    parser.add_argument("--bump-pad", type=float, default=16.0)
    args = parser.parse_args()

    resistance, volts, sources = read_solver_script(f"{args.ir}/{args.net}.tcl")
    strap_width, arrays, instances = read_def(args.def_file, args.net)
    if args.instance not in instances:
        fail(f"{args.instance} not in {args.def_file}")
    master, origin_x, origin_y, orient = instances[args.instance]
    size, pin_rects = read_lef_pins(args.lef, args.net)
    pins = [place(r, (origin_x, origin_y), size, orient) for r in pin_rects]

    solver_volts = None
    with open(f"{args.ir}/{args.net}.voltage.csv") as handle:
        for line in handle:
            fields = line.split(",")
            if fields[0] == args.instance:
                solver_volts = float(fields[5])
    if solver_volts is None:
        fail(f"{args.instance} not in {args.net}.voltage.csv")
    solver_drop = volts - solver_volts if args.net != "VSS" else solver_volts

    # resistor graph, layers M6 and up
    edges = collections.defaultdict(list)
    rows = 0
    with open(f"{args.ir}/{args.net}.current.csv") as handle:
        if not handle.readline().startswith("Node0 Layer"):
            fail("current file has no header")
        for line in handle:
            fields = line.split(",")
            if len(fields) != 7:
                fail(f"unparsed line: {line.strip()}")
            rows += 1
            if fields[0] < "M6" or fields[3] < "M6":
                continue
            a = (fields[0], round(float(fields[1]), 4), round(float(fields[2]), 4))
            b = (fields[3], round(float(fields[4]), 4), round(float(fields[5]), 4))
            current = float(fields[6])
            edges[a].append((b, current))
            edges[b].append((a, current))
    if rows == 0:
        fail("no resistors read")

    # Each via array is split into several resistors between nodes inside
    # it, so its drop is the whole array's current over its cut count.
    buckets = collections.defaultdict(list)
    for index, (lower, x, y, half_x, half_y, cuts) in enumerate(arrays):
        for bx in range(int(x - half_x - 0.4), int(x + half_x + 0.4) + 1):
            for by in range(int(y - half_y - 0.4), int(y + half_y + 0.4) + 1):
                buckets[(lower, bx, by)].append(index)

    def array_of(lower, x, y):
        for index in buckets.get((lower, int(x), int(y)), []):
            _, vx, vy, half_x, half_y, _ = arrays[index]
            if abs(vx - x) <= half_x + 0.4 and abs(vy - y) <= half_y + 0.4:
                return index
        return None

    array_current = collections.Counter()
    edge_array = {}
    for node, others in edges.items():
        for other, current in others:
            if int(node[0][1:]) + 1 == int(other[0][1:]):
                index = array_of(int(node[0][1:]), node[1], node[2])
                if index is None:
                    index = array_of(int(node[0][1:]), other[1], other[2])
                if index is None:
                    fail(f"no via array at {node} to {other}")
                array_current[index] += current
                edge_array[(node, other)] = edge_array[(other, node)] = index

    source_nodes = set()
    for node in edges:
        if node[0] == "M9" and any(b[0] <= node[1] <= b[2] and b[1] <= node[2] <= b[3] for b in sources):
            source_nodes.add(node)
    bumps = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in sources]
    half = args.bump_pad / 2

    def under_pad(node):
        return any(abs(node[1] - x) <= half + 4 and abs(node[2] - y) <= half for x, y in bumps)

    def weight(a, b, current):
        if a[0] == b[0]:
            length = abs(a[1] - b[1]) + abs(a[2] - b[2])
            ohms = resistance[a[0]] * length / strap_width[a[0]]
            kind = a[0]
            if kind == "M9" and under_pad(a) and under_pad(b):
                kind = "M9 under pads"
            return current * ohms, kind
        index = edge_array[(a, b)]
        lower = arrays[index][0]
        return array_current[index] * resistance[f"V{lower}"] / arrays[index][5], f"V{lower}"

    # Voltage of every node: the least sum of |I| R from a feed point is
    # the true drop, since from any node a path against the current leads
    # to a feed point without a detour.
    distance = {node: 0.0 for node in source_nodes}
    queue = [(0.0, node) for node in source_nodes]
    heapq.heapify(queue)
    while queue:
        drop, node = heapq.heappop(queue)
        if drop > distance[node]:
            continue
        for other, current in edges[node]:
            step, _ = weight(node, other, current)
            if drop + step < distance.get(other, float("inf")):
                distance[other] = drop + step
                heapq.heappush(queue, (drop + step, other))

    # From each pin's injection node, up the resistor with the most current
    # towards a higher voltage, each step's drop to its layer
    order = ["M6 pin", "V6", "M7", "V7", "M8", "V8", "M9", "M9 under pads"]
    results = []
    for rect in pins:
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        starts = [node for node in edges if node[0] == "M6" and abs(node[1] - centre[0]) < 2e-3
                  and abs(node[2] - centre[1]) < 2e-3]
        if not starts or starts[0] not in distance:
            fail(f"no injection node at the middle of the pin at y {centre[1]:.3f}")
        node = starts[0]
        parts = collections.Counter()
        while distance[node] > 0:
            upstream = [(current, other) for other, current in edges[node]
                        if distance.get(other, float("inf")) < distance[node]]
            if not upstream:
                fail(f"no way up from {node}")
            current, other = max(upstream)
            _, kind = weight(node, other, current)
            parts["M6 pin" if kind == "M6" else kind] += distance[node] - distance[other]
            node = other
        results.append((centre[1], distance[starts[0]], parts))

    worst = max(results, key=lambda row: row[1])
    print(f"{args.instance} {args.net}: solver {solver_drop * 1000:.2f} mV, least path "
          f"{worst[1] * 1000:.2f} mV from the pin at y {worst[0]:.3f}")
    for kind in order:
        print(f"  {kind:14s} {worst[2][kind] * 1000:7.2f} mV {100 * worst[2][kind] / volts:6.2f} %")
    for kind in sorted(set(worst[2]) - set(order)):
        print(f"  {kind:14s} {worst[2][kind] * 1000:7.2f} mV {100 * worst[2][kind] / volts:6.2f} %")
    if abs(worst[1] - solver_drop) > 0.05 * solver_drop:
        fail(f"least path {worst[1] * 1000:.2f} mV against the solver's {solver_drop * 1000:.2f} mV")


if __name__ == "__main__":
    main()
