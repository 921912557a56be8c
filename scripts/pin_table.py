#!/usr/bin/env python3
# Pin table of an abstract by edge and layer

import argparse
import collections
import re
import sys


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"pin_table: no SIZE in {path}")
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        port = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not port:
            sys.exit(f"pin_table: pin {name} has no shape")
        layer = port.group(1)
        x1, y1, x2, y2 = (float(value) for value in port.group(2, 3, 4, 5))
        pins.append((name, layer, (x1 + x2) / 2.0, (y1 + y2) / 2.0))
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()

    width, height, pins = read_pins(args.lef)
    groups = {}
    for name, layer, x, y in pins:
        bus = re.sub(r"\[\d+\]$", "", name)
        edge = edge_of(x, y, width, height)
        along = y if edge in ("west", "east") else x
        low, high, layers = groups.get((edge, bus), (along, along, collections.Counter()))
        layers[layer] += 1
        groups[(edge, bus)] = (min(low, along), max(high, along), layers)

    # Print one row for each bus on each edge
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Edge", "Pins", "Layers (pins)", "From, to along the edge (um)"):
        print(f"   {'* -' if heading == 'Edge' else '  -'} {heading}")
    order = {"west": 0, "north": 1, "south": 2, "east": 3}
    for (edge, bus), (low, high, layers) in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        count = ", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers))
        print(f"   * - {edge.capitalize()}")
        print(f"     - ``{bus}``")
        print(f"     - {count}")
        print(f"     - {low:.1f} to {high:.1f}")
    print(f"pin_table: {len(pins)} pins in {len(groups)} groups", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
