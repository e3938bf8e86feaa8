#!/usr/bin/env python3
"""Supply bumps over the block"""

# Power enters at bumps over the block, and no bump plan is given, so the
# IR analysis assumes one: a full array at 40 um
# pitch with 20 um square pads, VDD and VSS alternating like a chess board,
# which puts a bump of each rail every 56.6 um on the diagonal. The array
# starts half a pitch from the block's origin, and a bump whose pad would
# cross the block's edge is left out.
#
# A pad joins every M9 strap of its rail that passes under it. Sign-off
# takes feed points on a 2 um grid wherever pad and strap overlap, which
# models the pad's spread; a single point per bump would read the drop of a
# pad one point wide.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import geometry  # noqa: E402

BUMP_PITCH = 40.0
PAD_WIDTH = 20.0
POINT_STEP = 2.0
EDGE_INSET = 0.1
CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk")


def grid_settings():
    """M9 strap width and the centre of the period's first VDD strap, as the grid takes them"""
    values = {}
    pattern = re.compile(r"^\s*export\s+(TOP_M9_\w+)\s*\??=\s*(\S+)\s*$")
    with open(CONFIG) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = float(match.group(2))
    for key in ("TOP_M9_STRAP_WIDTH_UM", "TOP_M9_VDD_CENTRE_UM"):
        if key not in values:
            sys.exit(f"bumps: {CONFIG} does not set {key}")
    return values["TOP_M9_STRAP_WIDTH_UM"], values["TOP_M9_VDD_CENTRE_UM"]


def bumps(width, height):
    """Centre and rail of every bump whose pad lies inside the block"""
    result = []
    row = 0
    y = BUMP_PITCH / 2
    while y + PAD_WIDTH / 2 <= height:
        column = 0
        x = BUMP_PITCH / 2
        while x + PAD_WIDTH / 2 <= width:
            result.append((x, y, "VDD" if (row + column) % 2 == 0 else "VSS"))
            column += 1
            x += BUMP_PITCH
        row += 1
        y += BUMP_PITCH
    return result


def strap_centres(net, width, strap_width, vdd_centre):
    """Centre of every M9 strap of the net that lies on the block: VDD and
    VSS in turn, each net every half M7 period"""
    step = geometry.M7_PERIOD_TRACKS * geometry.M7_PITCH / 2
    centre = vdd_centre + (step / 2 if net == "VSS" else 0.0)
    while centre - step + strap_width / 2 > 0:
        centre -= step
    centres = []
    while centre + strap_width / 2 <= width:
        if centre - strap_width / 2 >= 0:
            centres.append(centre)
        centre += step
    return centres


def grid_points(low, high):
    """Points every step within low to high, kept off both ends and centred"""
    low, high = low + EDGE_INSET, high - EDGE_INSET
    count = int((high - low) / POINT_STEP + 1e-9)
    start = (low + high) / 2 - count * POINT_STEP / 2
    return [start + index * POINT_STEP for index in range(count + 1)]


def feed_points(width, height):
    """Feed points by net: M9, x, y in microns"""
    strap_width, vdd_centre = grid_settings()
    points = {"VDD": [], "VSS": []}
    for bump_x, bump_y, net in bumps(width, height):
        pad_left, pad_right = bump_x - PAD_WIDTH / 2, bump_x + PAD_WIDTH / 2
        straps = [x for x in strap_centres(net, width, strap_width, vdd_centre)
                  if x + strap_width / 2 > pad_left and x - strap_width / 2 < pad_right]
        if not straps:
            sys.exit(f"bumps: the {net} pad at ({bump_x}, {bump_y}) covers no {net} strap")
        for centre in straps:
            low = max(centre - strap_width / 2, pad_left)
            high = min(centre + strap_width / 2, pad_right)
            for x in grid_points(low, high):
                for y in grid_points(bump_y - PAD_WIDTH / 2, bump_y + PAD_WIDTH / 2):
                    points[net].append((round(x, 3), round(y, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=("base", "narrow"), default="base")
    parser.add_argument("--build", help="build folder holding LEVEL/synth/LEVEL.v (default: build)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="take one level's netlist from elsewhere, as for the geometry")
    parser.add_argument("--toml", help="write the sign-off sources as a [power] table to include")
    parser.add_argument("--vsrc", nargs=2, metavar=("NET", "FILE"),
                        help="write the feed points of one net as a source file for the grid analysis")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    netlists = {}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if level not in geometry.LEVELS or not path:
            sys.exit(f"bumps: --netlist wants LEVEL=PATH with a level of {', '.join(geometry.LEVELS)}")
        netlists[level] = path
    block = geometry.choose_block(build=args.build, netlists=netlists)
    width = block.base_width if args.revision == "base" else block.narrow_width
    height = block.height
    points = feed_points(width, height)
    placed = bumps(width, height)
    for net in ("VDD", "VSS"):
        count = sum(1 for bump in placed if bump[2] == net)
        print(f"bumps: {net} {count} bumps, {len(points[net])} feed points on M9")

    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write(f"# Generated by flow/lombok_aqm/bumps.py --revision {args.revision} for a "
                         f"{width:.3f} x {height:.3f} um block; rebuild it with the outline\n")
            handle.write("[power]\n")
            for net in ("VDD", "VSS"):
                entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
                handle.write(f"sources.{net} = [{entries}]\n")
        print(f"bumps: wrote {args.toml}")
    if args.vsrc:
        net, path = args.vsrc
        with open(path, "w") as handle:
            for x, y in points[net]:
                handle.write(f"{x}, {y}, 0.5, {args.volts if net == 'VDD' else 0.0}\n")
        print(f"bumps: wrote {path}")


if __name__ == "__main__":
    main()
