#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py
# Global-route demand map from a route guide file
# ------------------------------------------------------------------

"""Writes a grey map of global-route demand over track supply in square bins
from the guides that dump_guides.tcl writes, for convert to colour. A net
takes one track of a direction in every bin that one of its guide boxes on
a layer of that direction crosses, and the supply of a bin is its width
over each layer's pitch, less the layer's adjustment. Guides are widened
around pins and blockages are not subtracted, so the map shows where demand
concentrates rather than overflow.
Usage: congestion_map.py GUIDES WIDTH_UM HEIGHT_UM BIN_UM LAYERS OUT.pgm
LAYERS: comma-separated NAME:PITCH_UM:ADJUSTMENT:DIRECTION (H or V)"""

import sys


def main():
    path, width, height, bin_um, layer_text, out = sys.argv[1:7]
    width, height, bin_um = float(width), float(height), float(bin_um)
    layers = {}
    for item in layer_text.split(","):
        name, pitch, adjustment, direction = item.split(":")
        layers[name] = (float(pitch), float(adjustment), direction)
    columns = int(width / bin_um) + 1
    rows = int(height / bin_um) + 1
    demand = {"H": [[0] * columns for _ in range(rows)], "V": [[0] * columns for _ in range(rows)]}
    supply = {"H": 0.0, "V": 0.0}
    for pitch, adjustment, direction in layers.values():
        supply[direction] += bin_um / pitch * (1.0 - adjustment)

    boxes = 0
    unknown = set()
    taken = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                continue
            net, layer = fields[0], fields[5]
            if layer not in layers:
                unknown.add(layer)
                continue
            x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[1:5])
            direction = layers[layer][2]
            first_column = max(0, int(x0 / bin_um))
            last_column = min(columns - 1, int(max(x0, x1 - 1e-3) / bin_um))
            first_row = max(0, int((height - y1 + 1e-3) / bin_um))
            last_row = min(rows - 1, int((height - y0) / bin_um))
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    if (net, direction, row, column) in taken:
                        continue
                    taken.add((net, direction, row, column))
                    demand[direction][row][column] += 1
            boxes += 1
    if boxes == 0:
        sys.exit(f"congestion_map.py: no guide on the layers {sorted(layers)} in {path}")
    if unknown - {"M1"}:
        sys.exit(f"congestion_map.py: guides on layers not given: {sorted(unknown)}")

    ratio = [[max(demand["H"][row][column] / supply["H"], demand["V"][row][column] / supply["V"])
              for column in range(columns)] for row in range(rows)]
    peak = max(max(row) for row in ratio)
    with open(out, "w") as handle:
        handle.write(f"P2\n{columns} {rows}\n255\n")
        for row in ratio:
            handle.write(" ".join(str(min(255, int(255 * value))) for value in row) + "\n")
    over = sum(value > 1.0 for row in ratio for value in row)
    print(f"{boxes} guides, worst bin {100 * peak:.0f}% of its tracks, {over} bins over")


main()
