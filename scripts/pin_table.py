#!/usr/bin/env python3
"""Pin placement table of a routed top"""

import argparse
import csv
import sys

from def_pins import pin_edge, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_table: {error}")
    units = design["units"]

    # One row per pin shape, its lower left corner and size in um
    rows = []
    for name, pin in sorted(design["pins"].items()):
        if not pin["absolute"]:
            sys.exit(f"pin_table: {name} is not placed")
        edge = pin_edge(pin, design["die"])
        for layer, (x1, y1, x2, y2) in pin["absolute"]:
            rows.append([name, edge, layer, f"{x1 / units:.3f}", f"{y1 / units:.3f}",
                         f"{(x2 - x1) / units:.3f}", f"{(y2 - y1) / units:.3f}"])
    if not rows:
        sys.exit(f"pin_table: no signal pins in {args.def_path}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "edge", "layer", "x", "y", "width", "height"])
        writer.writerows(rows)
    edges = {}
    for row in rows:
        edges[row[1]] = edges.get(row[1], 0) + 1
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    print(f"pin_table: {len(rows)} pins ({summary}) written to {args.out}")


if __name__ == "__main__":
    main()
