#!/usr/bin/env python3
"""Block geometry"""

# The block is built from the bottom up. Each partition's core is sized for
# its utilization target on the routed database, the banks are set in a row
# across the north with the decision unit below them at the same width, and
# the top's west strip, channels and east strip are wrapped round them. The
# bank's width is the one free choice: it is swept until the base outline
# comes nearest 1.6:1. Every figure is printed by the report (no arguments).
#
# Utilization is the standard-cell area, taps included, over the core less
# the macros and their halos. The cell area is the synthesized netlist's,
# plus the scan flops' extra width, plus an allowance for the clock tree and
# repair, which added 8 to 24% from the scan netlist to routing on this kit.

import argparse
import math
import os
import sys

# Kit grid
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M7_PITCH, M7_OFFSET = 0.064, 0.016
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0
SCAN_EXTRA = (1.35 - 1.08) * 0.27

# Partition origins sit on 0.432 um in x, the least multiple of the site
# and the M1, M3 and M5 pitches, and on 2.16 um in y, the least multiple of
# the row and the M4 pitch, so that every partition pin lies on a top
# track. The base width is a multiple of 10.8 um, so that 88% of it is a
# whole number of x steps and the narrower outline ends on the same grid.
X_GRID = 0.432
Y_GRID = 2.16
BASE_WIDTH_STEP = 10.8
NARROW_FRACTION = 0.88
TARGET_ASPECT = 1.6

# Partition core margins, as in each partition's configuration
PARTITION_MARGIN = 1.08

# The top's core margin equals the south margin, so the decision unit
# stands on the core's south edge, and bank 3 on the narrower core's east
# edge, and no row is left in a sliver beside them.
TOP_MARGIN = 2.16

# Synthesized standard-cell area (LEF sizes) and flops at the slow corner,
# before scan. The bank is at EVENT_QUEUE_DEPTH = 32.
MEASURED = {
    "aqm_bank": {"cells": 11389, "area": 1970.5, "flops": 4708},
    "aqm_decision": {"cells": 17015, "area": 3210.3, "flops": 7109},
    "lombok_aqm": {"cells": 10189, "area": 1647.7, "flops": 2991},
}
GROWTH = 0.15
UTILIZATION = {"aqm_bank": 0.54, "aqm_decision": 0.52}

# The top's west strip is sized to hold every top cell alone at this
# density. The spine and event bus stages then sit in the channels on top
# of it, which leaves room for the top's hold and repair buffers.
TOP_STRIP_UTILIZATION = 0.50

# Macros and their row halos, as placed by the partitions' scripts
REGFILE = (8.36, 33.6)
PROFILE_RAM = (33.25, 46.8)
BANK_HALO = (2.16, 1.08)
DECISION_HALO = (4.32, 1.08)

# Channels. The north channel carries the event bus and the management and
# configuration wires of all four banks, about 450 at its west end, and is
# made as wide as the limit allows. The middle channel holds the spine's
# register stage, about 80 flops a lane. The gaps between banks carry no
# traffic and only give the top's grid room between partition edges.
CHANNEL_LIMIT = 12.0
NORTH_CHANNEL = 11.88
MIDDLE_CHANNEL_MIN = 8.0
BANK_GAP = 4.32
SOUTH_MARGIN = 2.16
EAST_MARGIN_MIN = 2.16

# The M7 reservation repeats with the top's M7 power period. Every period
# of 192 tracks (12.288 um) gives its first 64 tracks to the descriptor
# manager, and holds one VDD and one VSS strap in the rest.
M7_PERIOD_TRACKS = 192
M7_RESERVED_TRACKS = 64
M7_RESERVED_FIRST = 0

# The grid's M7 straps, and the M9 straps straight above them, are centred
# on these tracks of every period, clear of the reserved ones
M7_VDD_TRACK = 98
M7_VSS_TRACK = 160

# Spine pins on the bank's south edge and lane N's north edge, in order
BANK_SPINE_GROUPS = [
    ("res_", [("res_data", 51), ("res_valid", 1)]),
    ("resc_", [("resc_valid", 1)]),
    ("cor_", [("cor_data", 23), ("cor_valid", 1)]),
]
SPINE_GROUP_GAP_TRACKS = 8
SPINE_EDGE_CLEARANCE = 1.0

# Top pin windows by edge and prefix
TOP_PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_nearest(value, grid):
    return round(value / grid) * grid


def grown_area(level):
    figures = MEASURED[level]
    scan = figures["flops"] * SCAN_EXTRA
    return (figures["area"] + scan) * (1.0 + GROWTH)


def tap_count(core_width, core_height, split_rows):
    rows = round(core_height / ROW_HEIGHT)
    return (rows + split_rows) * 2 + math.ceil(rows * core_width / TAP_DISTANCE)


class Bank:
    """Two columns of two register files against the west and east core edges"""

    def __init__(self, core_width):
        self.core_width = core_width
        macro_width, macro_height = REGFILE
        stack = snap_up(macro_height, Y_GRID) + macro_height
        self.blocked_width = 2 * (macro_width + BANK_HALO[0])
        self.blocked_height = stack + 2 * BANK_HALO[1]
        self.blocked = self.blocked_width * self.blocked_height
        split_rows = round(self.blocked_height / ROW_HEIGHT)
        min_height = self.blocked_height + 10 * ROW_HEIGHT

        # Size the core, taps included, until the tap count settles
        taps = 0
        for _ in range(20):
            free = (grown_area("aqm_bank") + taps * TAP_AREA) / UTILIZATION["aqm_bank"]
            height = snap_nearest(max((free + self.blocked) / core_width, min_height), 2 * ROW_HEIGHT)
            new_taps = tap_count(core_width, height, split_rows)
            if new_taps == taps:
                break
            taps = new_taps
        self.core_height = height
        self.taps = taps
        self.width = core_width + 2 * PARTITION_MARGIN
        self.height = height + 2 * PARTITION_MARGIN
        self.free = core_width * height - self.blocked
        self.utilization = (grown_area("aqm_bank") + taps * TAP_AREA) / self.free
        self.placed_utilization = (grown_area("aqm_bank") / (1 + GROWTH) + taps * TAP_AREA) / self.free


class Decision:
    """Four lanes as wide as the banks, each ending in its profile replica"""

    def __init__(self, width):
        self.width = width
        core_width = width - 2 * PARTITION_MARGIN
        macro_width, macro_height = PROFILE_RAM
        self.blocked_width = macro_width + 2 * DECISION_HALO[0]
        self.blocked_height = (snap_up(PARTITION_MARGIN, Y_GRID) - PARTITION_MARGIN
                               + macro_height + DECISION_HALO[1])
        self.blocked = 4 * self.blocked_width * self.blocked_height
        min_height = self.blocked_height + 10 * ROW_HEIGHT

        taps = 0
        for _ in range(20):
            free = (grown_area("aqm_decision") + taps * TAP_AREA) / UTILIZATION["aqm_decision"]
            height = snap_nearest(max((free + self.blocked) / core_width, min_height), 2 * ROW_HEIGHT)
            new_taps = tap_count(core_width, height, 0)
            if new_taps == taps:
                break
            taps = new_taps
        self.core_width = core_width
        self.core_height = height
        self.taps = taps
        self.height = height + 2 * PARTITION_MARGIN
        self.free = core_width * height - self.blocked
        self.utilization = (grown_area("aqm_decision") + taps * TAP_AREA) / self.free
        self.placed_utilization = (grown_area("aqm_decision") / (1 + GROWTH) + taps * TAP_AREA) / self.free


class Block:
    """The whole block for one bank core width"""

    def __init__(self, bank_core_width):
        self.bank = Bank(bank_core_width)
        self.row_width = 4 * self.bank.width + 3 * BANK_GAP
        self.decision = Decision(self.row_width)

        # Heights, south to north. Partition origins snap up to the y grid,
        # so the middle channel takes what the snap leaves.
        self.decision_y = snap_up(SOUTH_MARGIN, Y_GRID)
        self.bank_y = snap_up(self.decision_y + self.decision.height + MIDDLE_CHANNEL_MIN, Y_GRID)
        self.middle_channel = self.bank_y - self.decision_y - self.decision.height
        self.height = snap_up(self.bank_y + self.bank.height + NORTH_CHANNEL - 1e-6, 2 * ROW_HEIGHT)
        self.north_channel = self.height - self.bank_y - self.bank.height
        if self.north_channel > NORTH_CHANNEL + 1e-6:
            self.height -= 2 * ROW_HEIGHT
            self.north_channel -= 2 * ROW_HEIGHT

        # Widths, west to east. The west strip gets whatever the base
        # width step leaves beyond its own need and the east margin.
        strip_area = (grown_area("lombok_aqm")
                      + tap_count(20.0, self.height, 0) * TAP_AREA) / TOP_STRIP_UTILIZATION
        self.strip_need = snap_up(strip_area / (self.height - 2 * TOP_MARGIN) + TOP_MARGIN, X_GRID)
        narrow_need = self.strip_need + self.row_width + EAST_MARGIN_MIN
        self.base_width = snap_up(narrow_need / NARROW_FRACTION, BASE_WIDTH_STEP)
        self.narrow_width = round(self.base_width * NARROW_FRACTION, 6)
        spare = self.narrow_width - narrow_need
        self.strip_width = self.strip_need + snap_down(spare, X_GRID)
        self.east_margin = self.narrow_width - self.strip_width - self.row_width
        self.east_strip = self.base_width - self.narrow_width

        self.bank_x = [self.strip_width + index * (self.bank.width + BANK_GAP) for index in range(4)]
        self.decision_x = self.strip_width
        self.aspect = self.base_width / self.height

    def channels(self):
        return {
            "north channel": self.north_channel,
            "middle channel": self.middle_channel,
            "gaps between banks": BANK_GAP,
        }


def choose_block():
    best = None
    width = snap_up(Bank(40.0).blocked_width + 14.0, X_GRID)
    while width < 120.0:
        block = Block(width)
        if best is None or abs(block.aspect - TARGET_ASPECT) < abs(best.aspect - TARGET_ASPECT):
            best = block
        width += X_GRID
    return best


def natural_key(name):
    parts = []
    number = ""
    text = ""
    for char in name:
        if char.isdigit():
            if text:
                parts.append((0, text.lower(), 0))
                text = ""
            number += char
        else:
            if number:
                parts.append((1, "", int(number)))
                number = ""
            text += char
    if number:
        parts.append((1, "", int(number)))
    if text:
        parts.append((0, text.lower(), 0))
    return parts


def bank_spine_pins(bank_width):
    """x of each spine pin in the bank's own frame, on M5 tracks"""
    groups = []
    for prefix, buses in BANK_SPINE_GROUPS:
        names = []
        for bus, width in buses:
            if width == 1:
                names.append(bus)
            else:
                names.extend(f"{bus}[{bit}]" for bit in range(width))
        groups.append((prefix, sorted(names, key=natural_key)))
    total = sum(len(names) for _, names in groups)
    gap = SPINE_GROUP_GAP_TRACKS * M5_PITCH
    start = SPINE_EDGE_CLEARANCE
    span = bank_width - 2 * SPINE_EDGE_CLEARANCE - gap * (len(groups) - 1)
    pitch = span / total
    if pitch < 2 * M5_PITCH:
        sys.exit(f"geometry: {total} spine pins do not fit across {bank_width:.3f} um")

    pins = []
    position = start
    for prefix, names in groups:
        for name in names:
            centre = position + pitch / 2
            track = round((centre - M5_OFFSET) / M5_PITCH)
            pins.append((prefix, name, M5_OFFSET + track * M5_PITCH))
            position += pitch
        position += gap
    return pins, pitch


def decision_pin_name(lane, bank_name):
    prefix, _, rest = bank_name.partition("_")
    return f"{prefix}{lane}_{rest}"


def m7_reserved_tracks(width):
    """Track indices held for the descriptor manager across the given width"""
    tracks = int((width - M7_OFFSET) // M7_PITCH) + 1
    return [track for track in range(tracks)
            if M7_RESERVED_FIRST <= track % M7_PERIOD_TRACKS < M7_RESERVED_FIRST + M7_RESERVED_TRACKS]


def top_pin_windows(block):
    half = block.height / 2
    north_end = block.strip_width + block.bank.width / 2
    return [
        ("req", "west", half + 2.16, block.height - 2.16),
        ("dec", "west", 2.16, half - 2.16),
        ("dep", "south", 2.16, block.strip_width - 2.16),
        ("apb clk rst_n pclk presetn scan test_mode", "north", 2.16, north_end),
    ]


def report(block, revision):
    bank = block.bank
    decision = block.decision
    width = block.base_width if revision == "base" else block.narrow_width
    lines = []
    add = lines.append

    add("Inputs (synthesis at SS, LEF areas, before scan)")
    for level, figures in MEASURED.items():
        add(f"  {level:14s} {figures['cells']:6d} cells  {figures['area']:8.1f} um2  "
            f"{figures['flops']:5d} flops  -> {grown_area(level):7.1f} um2 with scan and "
            f"{GROWTH * 100:.0f}% growth")
    add("")
    add("Bank partition (aqm_bank)")
    add(f"  core {bank.core_width:.3f} x {bank.core_height:.3f} um, "
        f"die {bank.width:.3f} x {bank.height:.3f} um, aspect (height/width) "
        f"{bank.core_height / bank.core_width:.3f}")
    add(f"  macros and halos {bank.blocked:.1f} um2, {bank.taps} taps, free {bank.free:.1f} um2")
    add(f"  utilization {bank.placed_utilization * 100:.1f}% placed, "
        f"{bank.utilization * 100:.1f}% routed (target {UTILIZATION['aqm_bank'] * 100:.0f}%)")
    add("Decision partition (aqm_decision)")
    add(f"  core {decision.core_width:.3f} x {decision.core_height:.3f} um, "
        f"die {decision.width:.3f} x {decision.height:.3f} um")
    add(f"  macros and halos {decision.blocked:.1f} um2, {decision.taps} taps, free {decision.free:.1f} um2")
    add(f"  utilization {decision.placed_utilization * 100:.1f}% placed, "
        f"{decision.utilization * 100:.1f}% routed (target {UTILIZATION['aqm_decision'] * 100:.0f}%)")
    add(f"  lane N spans x = N * {bank.width + BANK_GAP:.3f} to N * {bank.width + BANK_GAP:.3f} "
        f"+ {bank.width:.3f} um, under bank N")
    add("")
    add(f"Block, {revision} revision")
    add(f"  die {width:.3f} x {block.height:.3f} um, aspect {width / block.height:.3f} "
        f"(base {block.base_width:.3f}, narrower {block.narrow_width:.3f} = "
        f"{NARROW_FRACTION * 100:.0f}% of base)")
    add(f"  core {TOP_MARGIN:.3f} {TOP_MARGIN:.3f} {width - TOP_MARGIN:.3f} {block.height - TOP_MARGIN:.3f}")
    add(f"  west strip {block.strip_width:.3f} um wide (needs {block.strip_need:.3f} for "
        f"{TOP_STRIP_UTILIZATION * 100:.0f}%)")
    add(f"  bank row {block.row_width:.3f} um, east margin {block.east_margin:.3f} um, "
        f"east strip {block.east_strip:.3f} um (base only)")
    for name, value in block.channels().items():
        add(f"  {name:20s} {value:6.3f} um (limit {CHANNEL_LIMIT:.0f})")
    add("  placements (lower left, R0)")
    for index, x in enumerate(block.bank_x):
        add(f"    u_bank{index:<7d} {x:8.3f} {block.bank_y:8.3f}")
    add(f"    u_decision {block.decision_x:8.3f} {block.decision_y:8.3f}")
    add("  top pins")
    for prefixes, edge, start, end in top_pin_windows(block):
        add(f"    {edge:5s} {TOP_PIN_LAYERS[edge]} {start:8.3f} to {end:8.3f} um: {prefixes}")
    add(f"    north and south pins end by {NARROW_FRACTION * block.narrow_width:.3f} um "
        f"(88% of the narrower width)")
    add("  M7 reservation")
    reserved = m7_reserved_tracks(width)
    period = M7_PERIOD_TRACKS * M7_PITCH
    add(f"    period {M7_PERIOD_TRACKS} tracks ({period:.3f} um), tracks {M7_RESERVED_FIRST} to "
        f"{M7_RESERVED_FIRST + M7_RESERVED_TRACKS - 1} of each held, {len(reserved)} tracks in all")
    add("")
    add("Partition configurations (flow/geometry.py --make LEVEL)")
    for level in ("aqm_bank", "aqm_decision"):
        for key, value in make_variables(block, level, revision).items():
            add(f"  {level:13s} {key} = {value}")
    pins, pitch = bank_spine_pins(bank.width)
    add("")
    add(f"Spine pins: {len(pins)} per bank on M5, pitch {pitch:.3f} um, "
        f"x in the bank's frame, add {bank.width + BANK_GAP:.3f} um per lane in the decision unit's")
    for prefix, name, x in pins[:3] + pins[-3:]:
        add(f"    {name:16s} {x:8.3f}")
    return lines


def make_variables(block, level, revision):
    bank = block.bank
    decision = block.decision
    width = block.base_width if revision == "base" else block.narrow_width
    margin = PARTITION_MARGIN
    if level == "aqm_bank":
        return {
            "DIE_AREA": f"0 0 {bank.width:.3f} {bank.height:.3f}",
            "CORE_AREA": f"{margin:.3f} {margin:.3f} {bank.width - margin:.3f} {bank.height - margin:.3f}",
        }
    if level == "aqm_decision":
        return {
            "DIE_AREA": f"0 0 {decision.width:.3f} {decision.height:.3f}",
            "CORE_AREA": (f"{margin:.3f} {margin:.3f} {decision.width - margin:.3f} "
                          f"{decision.height - margin:.3f}"),
            "LANE_PITCH_UM": f"{bank.width + BANK_GAP:.3f}",
            "LANE_WIDTH_UM": f"{bank.width:.3f}",
        }
    variables = {
        "DIE_AREA": f"0 0 {width:.3f} {block.height:.3f}",
        "CORE_AREA": (f"{TOP_MARGIN:.3f} {TOP_MARGIN:.3f} {width - TOP_MARGIN:.3f} "
                      f"{block.height - TOP_MARGIN:.3f}"),
        "BLOCK_REVISION": revision,
        "NARROW_WIDTH_UM": f"{block.narrow_width:.3f}",
        "PIN_LIMIT_UM": f"{NARROW_FRACTION * block.narrow_width:.3f}",
        "WEST_STRIP_UM": f"{block.strip_width:.3f}",
        "PARTITION_PLACEMENTS": " ".join(
            [f"u_bank{index} {x:.3f} {block.bank_y:.3f}" for index, x in enumerate(block.bank_x)]
            + [f"u_decision {block.decision_x:.3f} {block.decision_y:.3f}"]),
        "M7_PERIOD_TRACKS": str(M7_PERIOD_TRACKS),
        "M7_RESERVED_TRACKS": str(M7_RESERVED_TRACKS),
        "M7_RESERVED_FIRST": str(M7_RESERVED_FIRST),
        "M7_VDD_TRACK": str(M7_VDD_TRACK),
        "M7_VSS_TRACK": str(M7_VSS_TRACK),
        "CHANNEL_LIMIT_UM": f"{CHANNEL_LIMIT:.3f}",
    }
    for prefixes, edge, start, end in top_pin_windows(block):
        key = prefixes.split()[0].upper()
        variables[f"PINS_{key}"] = f"{edge} {TOP_PIN_LAYERS[edge]} {start:.3f} {end:.3f}"
    return variables


def spine_pin_rows(block, level):
    """Name, layer, x and edge of each spine pin in the level's own frame"""
    pins, _ = bank_spine_pins(block.bank.width)
    rows = []
    if level == "aqm_bank":
        for _, name, x in pins:
            rows.append((name, "M5", x, "south"))
    elif level == "aqm_decision":
        lane_pitch = block.bank.width + BANK_GAP
        for lane in range(4):
            for _, name, x in pins:
                rows.append((decision_pin_name(lane, name), "M5", x + lane * lane_pitch, "north"))
    else:
        sys.exit(f"geometry: no spine pins for {level}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=("base", "narrow"), default="base")
    parser.add_argument("--make", metavar="LEVEL",
                        help="write the level's outline and placements as make variables")
    parser.add_argument("--pins", metavar="LEVEL",
                        help="write the spine pin table of aqm_bank or aqm_decision")
    parser.add_argument("--out", help="file to write; the report goes to standard output")
    args = parser.parse_args()

    block = choose_block()
    for name, value in block.channels().items():
        if value > CHANNEL_LIMIT + 1e-6 or value < 0:
            sys.exit(f"geometry: {name} is {value:.3f} um, outside 0 to {CHANNEL_LIMIT} um")

    if args.make:
        text = [f"# Generated by flow/geometry.py --make {args.make} --revision {args.revision}"]
        for key, value in make_variables(block, args.make, args.revision).items():
            text.append(f"export {key} = {value}")
    elif args.pins:
        text = [f"# Generated by flow/geometry.py --pins {args.pins}: name layer x edge"]
        for name, layer, x, edge in spine_pin_rows(block, args.pins):
            text.append(f"{name} {layer} {x:.3f} {edge}")
    else:
        text = report(block, args.revision)

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"geometry: wrote {args.out}")
    else:
        print("\n".join(text))


if __name__ == "__main__":
    main()
