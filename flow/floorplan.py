#!/usr/bin/env python3
"""Partition outline from the synthesized netlist."""

import argparse
import glob
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MACRO_GRID = 2.16
TAP_DISTANCE = 25.0

# Scan flops that replace each flop of the netlist
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}


def read_config(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and "$(" not in match.group(2):
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_instances(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    for key in ("UTILIZATION_TARGET", "GROWTH_ALLOWANCE", "CORE_MARGIN_UM",
                "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MACRO_ARRANGEMENT"):
        if key not in config:
            sys.exit(f"floorplan: {args.config} does not set {key}")
    if ("CORE_ASPECT" in config) == ("DIE_WIDTH_UM" in config):
        sys.exit(f"floorplan: {args.config} sets neither or both of CORE_ASPECT and DIE_WIDTH_UM")
    target = float(config["UTILIZATION_TARGET"]) / 100.0
    growth = float(config["GROWTH_ALLOWANCE"]) / 100.0
    aspect = float(config.get("CORE_ASPECT", "0"))
    margin = float(config["CORE_MARGIN_UM"])
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    arrangement = config["MACRO_ARRANGEMENT"]

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("floorplan: FLOW_HOME is not set")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        sys.exit("floorplan: no LEF files under the platform")
    sizes, classes = read_lef_sizes(lefs)

    # Count cells by master
    print(f"floorplan: reading {args.netlist}")
    counts = read_instances(args.netlist, sizes)
    if not counts:
        sys.exit(f"floorplan: no library cells found in {args.netlist}")
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    macros = {}
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macros[master] = count
            continue
        cell_area += width * height * count
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            twin = f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"
            scan_area += (sizes[twin][0] - width) * height * count
            flops += count
    cells = sum(count for master, count in counts.items() if master not in macros)
    print(f"floorplan: {cells} cells, {cell_area:.1f} um2, {flops} flops, "
          f"macros {macros}")

    # Blocked area of the macro arrangement
    if arrangement == "columns":
        # two columns against the west and east core edges, two macros high
        if len(macros) != 1 or sum(macros.values()) != 4:
            sys.exit(f"floorplan: columns arrangement wants four macros of one master, got {macros}")
        master = next(iter(macros))
        macro_width, macro_height = sizes[master]
        stack_height = snap_up(macro_height, MACRO_GRID) + macro_height
        blocked_width = 2 * (macro_width + halo_x)
        blocked_height = stack_height + 2 * halo_y
        blocked = blocked_width * blocked_height
        min_width = blocked_width + 14.0
        min_height = blocked_height + 10 * ROW_HEIGHT
    elif arrangement == "lanes":
        # one macro at the east end of each of four lanes
        if len(macros) != 1 or sum(macros.values()) != 4:
            sys.exit(f"floorplan: lanes arrangement wants four macros of one master, got {macros}")
        master = next(iter(macros))
        macro_width, macro_height = sizes[master]
        blocked_width = macro_width + 2 * halo_x
        blocked_height = snap_up(margin, MACRO_GRID) - margin + macro_height + halo_y
        blocked = 4 * blocked_width * blocked_height
        min_width = 4 * (blocked_width + 14.0)
        min_height = blocked_height + 10 * ROW_HEIGHT
    else:
        sys.exit(f"floorplan: unknown MACRO_ARRANGEMENT {arrangement}")

    # Size the core, taps included, until the estimate settles
    tap_master = "TAPCELL_ASAP7_75t_L"
    tap_area = sizes[tap_master][0] * sizes[tap_master][1]
    grown = (cell_area + scan_area) * (1.0 + growth)
    taps = 0
    for _ in range(10):
        free = (grown + taps * tap_area) / target
        core_area = free + blocked
        if aspect:
            width = snap_up(max(math.sqrt(core_area / aspect), min_width), SITE_WIDTH * 2)
        else:
            width = float(config["DIE_WIDTH_UM"]) - 2 * margin
            width = math.floor(width / (SITE_WIDTH * 2) + 1e-9) * SITE_WIDTH * 2
            if width < min_width:
                sys.exit(f"floorplan: DIE_WIDTH_UM leaves a core {width:.1f} um wide, under {min_width:.1f}")
        height = snap_up(max(core_area / width, min_height), ROW_HEIGHT)
        rows = round(height / ROW_HEIGHT)
        segments = rows + (round(blocked_height / ROW_HEIGHT) if arrangement == "columns" else 0)
        new_taps = segments * 2 + math.ceil(rows * width / TAP_DISTANCE)
        if new_taps == taps:
            break
        taps = new_taps
    free = width * height - blocked
    placed_use = (cell_area + scan_area + taps * tap_area) / free
    final_use = (grown + taps * tap_area) / free

    die_width = width + 2 * margin
    die_height = height + 2 * margin
    lines = [
        f"netlist                      {args.netlist}",
        f"standard cells               {cells} cells, {cell_area:.1f} um2",
        f"scan flop growth             {flops} flops, {scan_area:.1f} um2",
        f"taps (estimate)              {taps} cells, {taps * tap_area:.1f} um2",
        f"growth allowance             {growth * 100:.0f}% of cells and scan, {(grown - cell_area - scan_area):.1f} um2",
        f"macros and halos             {blocked:.1f} um2 ({arrangement})",
        f"utilization target           {target * 100:.1f}% on the routed database",
        f"core                         {width:.3f} x {height:.3f} um, {width * height:.1f} um2",
        f"core less macros and halos   {free:.1f} um2",
        f"utilization after placement  {placed_use * 100:.1f}% (expected)",
        f"utilization after routing    {final_use * 100:.1f}% (with the allowance)",
        f"die                          {die_width:.3f} x {die_height:.3f} um",
    ]
    for line in lines:
        print(f"floorplan: {line}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/floorplan.py from {os.path.basename(args.netlist)}\n")
        handle.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        handle.write(f"export CORE_AREA = {margin:.3f} {margin:.3f} "
                     f"{margin + width:.3f} {margin + height:.3f}\n")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
