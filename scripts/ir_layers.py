#!/usr/bin/env python3
# Static drop by layer along one supply path
#
# Usage: scripts/ir_layers.py IR_DIR NET X Y
#
# Reads NET.voltage.csv and NET.current.csv that the sign-off command's ir
# group writes, starts at the supply node nearest (X, Y) on M4 (a queue
# macro's pins) or M1 (a cell rail), and walks upstream along the segment
# that brings the most current, up to the feed point. Each wire segment's
# drop is its current times its resistance from the layer's sheet resistance,
# length and strap width. Vias get what is left of the pin's drop.

import collections
import csv
import math
import sys

# Sheet resistance (ohm per square) as the sign-off run sets the layers
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
              "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}


def fail(message):
    print(f"ir_layers: FAIL {message}")
    sys.exit(1)


def read_widths(pdn_file):
    widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.096}
    with open(pdn_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["add_pdn_stripe"] and "-layer" in words and "-width" in words:
                widths[words[words.index("-layer") + 1]] = float(words[words.index("-width") + 1])
    return widths


def main():
    if len(sys.argv) != 6:
        fail("usage: ir_layers.py IR_DIR NET X Y PDN_TCL")
    ir_dir, net, x, y, pdn_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    widths = read_widths(pdn_file)

    # Read the segments
    upstream = collections.defaultdict(list)
    try:
        with open(f"{ir_dir}/{net}.current.csv") as handle:
            rows = csv.reader(handle)
            if next(rows)[0] != "Node0 Layer":
                fail("unexpected header in the current file")
            for layer0, x0, y0, layer1, x1, y1, current in rows:
                node0 = (layer0, float(x0), float(y0))
                node1 = (layer1, float(x1), float(y1))
                amps = float(current)
                upstream[node0].append((node1, amps))
                upstream[node1].append((node0, -amps))
    except (OSError, ValueError, StopIteration) as error:
        fail(f"cannot read {net}.current.csv: {error}")
    if not upstream:
        fail("no segments in the current file")

    # Read the pin voltages
    supply = None
    pins = []
    with open(f"{ir_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
    if not pins:
        fail("no pins in the voltage file")
    worst = max(pins, key=lambda pin: abs(pin[2] - (0.7 if net != "VSS" else 0.0)))
    supply = 0.0 if net == "VSS" else 0.7
    nearest = min(pins, key=lambda pin: abs(pin[0] - x) + abs(pin[1] - y))
    pin_drop = abs(nearest[2] - supply)

    # Start on the macro pins or the rail
    start = min((node for node in upstream if node[0] in ("M4", "M1")),
                key=lambda node: abs(node[1] - x) + abs(node[2] - y) + (0 if node[0] == "M4" else 0.5))
    print(f"ir_layers: {net} start {start}, pin {nearest[3]} drop {pin_drop * 1000:.1f} mV; "
          f"worst pin {worst[3]} drop {abs(worst[2] - supply) * 1000:.1f} mV")

    # Walk upstream
    # For VDD the current in each segment flows towards the loads, for VSS away from them.
    sign = 1
    drops = collections.Counter()
    seen = {start}
    node = start
    while True:
        choices = [(sign * amps, other) for other, amps in upstream[node] if other not in seen and sign * amps > 0]
        if not choices:
            break
        amps, other = max(choices)
        if other[0] == node[0]:
            length = math.hypot(other[1] - node[1], other[2] - node[2])
            drops[node[0]] += amps * SHEET_OHMS[node[0]] / widths[node[0]] * length
        else:
            drops["via " + "-".join(sorted((node[0], other[0])))] += 0.0
        seen.add(other)
        node = other
    print(f"ir_layers: feed end {node}")
    wires = sum(drops.values())
    for layer in sorted(name for name in drops if not name.startswith("via")):
        print(f"ir_layers: {layer:4s} {drops[layer] * 1000:6.1f} mV")
    print(f"ir_layers: vias {max(pin_drop - wires, 0.0) * 1000:6.1f} mV (the pin's drop less the wires)")


if __name__ == "__main__":
    main()
