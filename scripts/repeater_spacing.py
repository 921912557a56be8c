#!/usr/bin/env python3
# Repeater spacing of long wires at SS

import argparse
import gzip
import math
import re
import sys


# Unit R (kohm/um) and C (fF/um) of each layer from the flow's wire table
def layer_rc(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not values:
        sys.exit(f"repeater_spacing: no layer values in {path}")
    return values


# Input capacitance, drive resistance and intrinsic delay of a buffer from its rising delay table
def buffer_model(libraries, cell):
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("cell (", start + 10)
        body = text[start:end if end > 0 else len(text)]
        capacitance = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+)", body, re.S).group(1))
        table = re.search(r'cell_rise \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);',
                          body, re.S)
        loads = [float(value) for value in table.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]
        row = rows[2]
        resistance = (row[4] - row[2]) / (loads[4] - loads[2])
        intrinsic = row[2] - resistance * loads[2]
        return capacitance, resistance, intrinsic
    sys.exit(f"repeater_spacing: {cell} is in none of the libraries")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wire-rc", required=True, help="the flow's wire table")
    parser.add_argument("--lib", action="append", required=True, help="SS Liberty with the buffers")
    parser.add_argument("--cell", action="append", required=True)
    parser.add_argument("--layers", default="M4,M6", help="horizontal layers of the buses")
    args = parser.parse_args()

    rc = layer_rc(args.wire_rc)
    print("| Layer | Buffer | Spacing (um) | Delay per 100 um (ps) |")
    print("|---|---|---|---|")
    for layer in args.layers.split(","):
        resistance, capacitance = rc[layer]
        for cell in args.cell:
            input_cap, drive, intrinsic = buffer_model(args.lib, cell)

            # Spacing that minimizes delay per length: (d0 + Rb Cin) / L = r c L / 2
            spacing = math.sqrt(2.0 * (intrinsic + drive * input_cap) / (resistance * capacitance))
            delay = (intrinsic + drive * (capacitance * spacing + input_cap)
                     + resistance * spacing * (capacitance * spacing / 2.0 + input_cap))
            print(f"| {layer} | {cell} | {spacing:.0f} | {100.0 * delay / spacing:.1f} |")


if __name__ == "__main__":
    main()
