#!/usr/bin/env python3
"""Partition outline from the synthesized netlist."""

import argparse
import glob
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
MACRO_GRID = 2.16
TAP_DISTANCE = 25.0

# A partition's width steps by 0.432 um, common to the sites and the M3 to
# M5 tracks, so that its pins stay on the top's tracks wherever it stands
PARTITION_GRID = 0.432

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


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def need(config, path, *keys):
    for key in keys:
        if key not in config:
            sys.exit(f"floorplan: {path} does not set {key}")
    return [config[key] for key in keys]


def cell_summary(counts, sizes, classes):
    """Standard-cell area, its growth by scan flops, and the blocks used."""
    summary = {"cells": 0, "area": 0.0, "scan": 0.0, "flops": 0, "blocks": {}}
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            summary["blocks"][master] = count
            continue
        summary["cells"] += count
        summary["area"] += width * height * count
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            twin = f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"
            summary["scan"] += (sizes[twin][0] - width) * height * count
            summary["flops"] += count
    return summary


def estimate_taps(rows, width, segments):
    # An end cap at each end of every row piece, and taps in alternate rows
    # that leave no point more than the tap distance from one
    return segments * 2 + math.ceil(rows * width / (4 * TAP_DISTANCE))


def partition_outline(config, path, summary, sizes, tap_area):
    """Core of a partition sized for its utilization target after routing."""
    target, growth, margin, halo_x, halo_y, arrangement = need(
        config, path, "UTILIZATION_TARGET", "GROWTH_ALLOWANCE", "CORE_MARGIN_UM",
        "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MACRO_ARRANGEMENT")
    target, growth, margin = float(target) / 100, float(growth) / 100, float(margin)
    halo_x, halo_y = float(halo_x), float(halo_y)
    if ("CORE_ASPECT" in config) == ("DIE_WIDTH_UM" in config):
        sys.exit(f"floorplan: {path} sets neither or both of CORE_ASPECT and DIE_WIDTH_UM")
    blocks = summary["blocks"]
    if len(blocks) != 1 or sum(blocks.values()) != 4:
        sys.exit(f"floorplan: {arrangement} wants four macros of one master, got {blocks}")
    macro_width, macro_height = sizes[next(iter(blocks))]

    if arrangement == "columns":
        # Two columns against the west and east core edges, two macros high;
        # rows beside them keep one piece between the columns
        stack_height = snap_up(macro_height, MACRO_GRID) + macro_height
        blocked_width = 2 * (macro_width + halo_x)
        blocked_height = stack_height + 2 * halo_y
        blocked = blocked_width * blocked_height
        min_width = blocked_width + 14.0
        min_height = blocked_height + 10 * ROW_HEIGHT
        cut_rows = 0
    elif arrangement == "lanes":
        # One macro at the east end of each of four lanes, on the core's
        # floor; rows beside them break into four pieces
        blocked_width = macro_width + 2 * halo_x
        blocked_height = snap_up(margin, MACRO_GRID) - margin + macro_height + halo_y
        blocked = 4 * blocked_width * blocked_height
        min_width = 4 * (blocked_width + 14.0)
        min_height = blocked_height + 10 * ROW_HEIGHT
        cut_rows = 3 * round(blocked_height / ROW_HEIGHT)
    else:
        sys.exit(f"floorplan: unknown MACRO_ARRANGEMENT {arrangement}")

    # Size the core, taps included, until the estimate settles
    grown = (summary["area"] + summary["scan"]) * (1.0 + growth)
    taps = 0
    for _ in range(10):
        core_area = (grown + taps * tap_area) / target + blocked
        if "CORE_ASPECT" in config:
            width = max(math.sqrt(core_area / float(config["CORE_ASPECT"])), min_width)
            width = snap_up(width + 2 * margin, PARTITION_GRID) - 2 * margin
        else:
            width = snap_down(float(config["DIE_WIDTH_UM"]), PARTITION_GRID) - 2 * margin
            if width < min_width:
                sys.exit(f"floorplan: DIE_WIDTH_UM leaves a core {width:.1f} um wide, under {min_width:.1f}")
        height = snap_up(max(core_area / width, min_height), ROW_HEIGHT)
        rows = round(height / ROW_HEIGHT)
        new_taps = estimate_taps(rows, width, rows + cut_rows)
        if new_taps == taps:
            break
        taps = new_taps

    free = width * height - blocked
    lines = [
        f"taps (estimate)              {taps} cells, {taps * tap_area:.1f} um2",
        f"growth allowance             {growth * 100:.0f}% of cells and scan, "
        f"{grown - summary['area'] - summary['scan']:.1f} um2",
        f"macros and halos             {blocked:.1f} um2 ({arrangement})",
        f"utilization target           {target * 100:.1f}% on the routed database",
        f"core                         {width:.3f} x {height:.3f} um, {width * height:.1f} um2",
        f"core less macros and halos   {free:.1f} um2",
        f"utilization after placement  "
        f"{(summary['area'] + summary['scan'] + taps * tap_area) / free * 100:.1f}% (expected)",
        f"utilization after routing    {(grown + taps * tap_area) / free * 100:.1f}% (with the allowance)",
    ]
    return width + 2 * margin, height + 2 * margin, margin, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    config = read_config(args.config)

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
    summary = cell_summary(counts, sizes, classes)
    print(f"floorplan: {summary['cells']} cells, {summary['area']:.1f} um2, "
          f"{summary['flops']} flops, blocks {summary['blocks']}")

    tap_master = "TAPCELL_ASAP7_75t_L"
    tap_area = sizes[tap_master][0] * sizes[tap_master][1]
    die_width, die_height, margin, details = partition_outline(
        config, args.config, summary, sizes, tap_area)

    lines = [
        f"netlist                      {args.netlist}",
        f"standard cells               {summary['cells']} cells, {summary['area']:.1f} um2",
        f"scan flop growth             {summary['flops']} flops, {summary['scan']:.1f} um2",
    ] + details + [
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
                     f"{die_width - margin:.3f} {die_height - margin:.3f}\n")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
