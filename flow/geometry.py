#!/usr/bin/env python3
"""Block geometry"""

# Each partition's core is sized from its synthesized netlist for its
# utilization target on the routed database. The banks stand in a row
# across the north with the decision unit below them at the same width, and
# the top's west strip, channels and east strip are wrapped round them. The
# bank's core width is the one free choice: it is swept until the base
# outline comes nearest 1.6:1. The report (no --make or --pins) prints every
# step of the derivation.

import argparse
import glob
import math
import os
import re
import sys

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEVELS = ("aqm_bank", "aqm_decision", "lombok_aqm")
PARTITIONS = ("aqm_bank", "aqm_decision")

# Kit grid
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M7_PITCH, M7_OFFSET = 0.064, 0.016
TAP_MASTER = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE = 25.0

# Scan flop that replaces each flop of a netlist
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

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
ASPECT_TOLERANCE = 0.05

# The top's core margin equals the south margin, so the decision unit
# stands on the core's south edge, and bank 3 on the narrower core's east
# edge, and no row is left in a sliver beside them.
TOP_MARGIN = 2.16

# The top's west strip is sized to hold every top cell alone at this
# density. The spine and event bus stages then sit in the channels on top
# of it, which leaves room for the top's hold and repair buffers.
TOP_STRIP_UTILIZATION = 0.50
TOP_GROWTH = 0.15

# Macros
REGFILE = (8.36, 33.6)
PROFILE_RAM = (33.25, 46.8)

# Channels. The north channel carries the event bus and the management
# requests and configuration of all four banks, and is made as wide as the
# limit allows. The middle channel holds the spine's register stage and the
# management read data on its way west. The gaps between banks carry no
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

# Bank south edge, west to east: the management read-back, which runs west
# in the middle channel, then the spine groups, which cross straight down
# to lane N. The decision unit places its lane pins with the same windows.
BANK_MANAGEMENT_OUTPUTS = [("mg_done", 1), ("mg_rdata", 64), ("mg_ready", 1)]
BANK_SPINE_GROUPS = [
    ("res_", [("res_data", 51), ("res_valid", 1)]),
    ("resc_", [("resc_valid", 1)]),
    ("cor_", [("cor_data", 23), ("cor_valid", 1)]),
]
PIN_GROUP_GAP_TRACKS = 8
SOUTH_SPLIT_TRACKS = 16
PIN_EDGE_CLEARANCE = 1.0

# Top pin windows by edge and prefix
TOP_PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_nearest(value, grid):
    return round(value / grid) * grid


def read_settings(level):
    """Floorplan settings of a partition's flow configuration"""
    path = os.path.join(PROJECT_ROOT, "flow", level, "config.mk")
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and "$(" not in match.group(2):
                values[match.group(1)] = match.group(2)
    keys = ("UTILIZATION_TARGET", "GROWTH_ALLOWANCE", "CORE_MARGIN_UM",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")
    missing = [key for key in keys if key not in values]
    if missing:
        sys.exit(f"geometry: {path} does not set {', '.join(missing)}")
    return {
        "utilization": float(values["UTILIZATION_TARGET"]) / 100,
        "growth": float(values["GROWTH_ALLOWANCE"]) / 100,
        "margin": float(values["CORE_MARGIN_UM"]),
        "halo": (float(values["MACRO_ROWS_HALO_X"]), float(values["MACRO_ROWS_HALO_Y"])),
    }


def read_lef_sizes():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("geometry: FLOW_HOME is not set")
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not paths:
        sys.exit("geometry: no LEF files under the platform")
    sizes, classes = {}, {}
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


def measure(level, netlist, sizes, classes):
    """Standard cells, their area and the scan flops' extra area in one netlist"""
    if not os.path.isfile(netlist):
        sys.exit(f"geometry: no netlist of {level} at {netlist}; synthesize it first")
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    counts = {}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    figures = {"netlist": netlist, "cells": 0, "area": 0.0, "scan": 0.0, "flops": 0, "macros": 0}
    for master, count in counts.items():
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            figures["macros"] += count
            continue
        figures["cells"] += count
        figures["area"] += width * height * count
        stem, _, flavour = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            twin = f"{SCAN_TWIN[stem]}_ASAP7_75t_{flavour}"
            figures["scan"] += (sizes[twin][0] - width) * height * count
            figures["flops"] += count
    if figures["cells"] == 0:
        sys.exit(f"geometry: no library cells in {netlist}")
    return figures


def estimate_taps(rows, width, pieces):
    # An end cap at each end of every row piece, and taps in alternate rows
    # that leave no point more than the tap distance from one
    return pieces * 2 + math.ceil(rows * width / (4 * TAP_DISTANCE))


class Inputs:
    """Netlist figures and partition settings that the outlines follow"""

    def __init__(self, build=None, netlists=None):
        build = build or os.environ.get("BUILD") or os.path.join(PROJECT_ROOT, "build")
        netlists = dict(netlists or {})
        sizes, classes = read_lef_sizes()
        self.tap_area = sizes[TAP_MASTER][0] * sizes[TAP_MASTER][1]
        self.figures = {}
        for level in LEVELS:
            path = netlists.get(level, os.path.join(build, level, "synth", f"{level}.v"))
            self.figures[level] = measure(level, path, sizes, classes)
        self.settings = {level: read_settings(level) for level in PARTITIONS}
        self.settings["lombok_aqm"] = {"growth": TOP_GROWTH}

    def grown_area(self, level):
        figures = self.figures[level]
        return (figures["area"] + figures["scan"]) * (1.0 + self.settings[level]["growth"])

    def placed_area(self, level):
        figures = self.figures[level]
        return figures["area"] + figures["scan"]


class Bank:
    """Two columns of two register files against the west and east core edges"""

    def __init__(self, inputs, core_width):
        settings = inputs.settings["aqm_bank"]
        halo_x, halo_y = settings["halo"]
        self.margin = settings["margin"]
        self.core_width = core_width
        macro_width, macro_height = REGFILE
        stack = snap_up(macro_height, Y_GRID) + macro_height
        self.blocked_width = 2 * (macro_width + halo_x)
        self.blocked_height = stack + 2 * halo_y
        self.blocked = self.blocked_width * self.blocked_height
        min_height = self.blocked_height + 10 * ROW_HEIGHT

        # Size the core, taps included, until the tap count settles
        grown = inputs.grown_area("aqm_bank")
        taps = 0
        for _ in range(20):
            free = (grown + taps * inputs.tap_area) / settings["utilization"]
            height = snap_nearest(max((free + self.blocked) / core_width, min_height), 2 * ROW_HEIGHT)
            rows = round(height / ROW_HEIGHT)
            new_taps = estimate_taps(rows, core_width, rows)
            if new_taps == taps:
                break
            taps = new_taps
        self.core_height = height
        self.taps = taps
        self.width = core_width + 2 * self.margin
        self.height = height + 2 * self.margin
        self.free = core_width * height - self.blocked
        self.utilization = (grown + taps * inputs.tap_area) / self.free
        self.placed_utilization = (inputs.placed_area("aqm_bank") + taps * inputs.tap_area) / self.free


class Decision:
    """Four lanes as wide as the banks, each ending in its profile replica"""

    def __init__(self, inputs, width):
        settings = inputs.settings["aqm_decision"]
        halo_x, halo_y = settings["halo"]
        self.margin = settings["margin"]
        self.width = width
        core_width = width - 2 * self.margin
        macro_width, macro_height = PROFILE_RAM
        self.blocked_width = macro_width + 2 * halo_x
        self.blocked_height = snap_up(self.margin, Y_GRID) - self.margin + macro_height + halo_y
        self.blocked = 4 * self.blocked_width * self.blocked_height
        min_height = self.blocked_height + 10 * ROW_HEIGHT

        # Rows beside the replicas break into four pieces
        grown = inputs.grown_area("aqm_decision")
        cut_rows = 3 * round(self.blocked_height / ROW_HEIGHT)
        taps = 0
        for _ in range(20):
            free = (grown + taps * inputs.tap_area) / settings["utilization"]
            height = snap_nearest(max((free + self.blocked) / core_width, min_height), 2 * ROW_HEIGHT)
            rows = round(height / ROW_HEIGHT)
            new_taps = estimate_taps(rows, core_width, rows + cut_rows)
            if new_taps == taps:
                break
            taps = new_taps
        self.core_width = core_width
        self.core_height = height
        self.taps = taps
        self.height = height + 2 * self.margin
        self.free = core_width * height - self.blocked
        self.utilization = (grown + taps * inputs.tap_area) / self.free
        self.placed_utilization = (inputs.placed_area("aqm_decision") + taps * inputs.tap_area) / self.free


class Block:
    """The whole block for one bank core width"""

    def __init__(self, inputs, bank_core_width):
        self.inputs = inputs
        self.bank = Bank(inputs, bank_core_width)
        self.row_width = 4 * self.bank.width + 3 * BANK_GAP
        self.decision = Decision(inputs, self.row_width)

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
        rows = round((self.height - 2 * TOP_MARGIN) / ROW_HEIGHT)
        strip_area = (inputs.grown_area("lombok_aqm")
                      + estimate_taps(rows, 20.0, rows) * inputs.tap_area) / TOP_STRIP_UTILIZATION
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


def choose_block(inputs=None, build=None, netlists=None):
    """The smallest block whose base outline lies within the tolerance of the target aspect"""
    inputs = inputs or Inputs(build, netlists)
    candidates = []
    width = snap_up(Bank(inputs, 40.0).blocked_width + 14.0, X_GRID)
    while width < 120.0:
        candidates.append(Block(inputs, width))
        width += X_GRID

    # Take the least area among the outlines near the aspect. The nearest
    # aspect alone can jump to a wider base step on a few more cells, since
    # both the width and the height move in steps.
    near = [block for block in candidates if abs(block.aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE + 1e-9]
    if near:
        best = min(near, key=lambda block: (block.base_width * block.height, abs(block.aspect - TARGET_ASPECT)))
    else:
        best = min(candidates, key=lambda block: abs(block.aspect - TARGET_ASPECT))
    best.candidates = candidates
    return best


def natural_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def bus_bits(buses):
    names = []
    for bus, width in buses:
        if width == 1:
            names.append(bus)
        else:
            names.extend(f"{bus}[{bit}]" for bit in range(width))
    return sorted(names, key=natural_key)


def spread_groups(start, end, groups):
    """x of each pin, as flow/pin_groups.tcl spreads groups between two points on M5"""
    total = sum(len(names) for _, names in groups)
    gap = PIN_GROUP_GAP_TRACKS * M5_PITCH
    pitch = (end - start - gap * (len(groups) - 1)) / total
    if pitch < 2 * M5_PITCH:
        sys.exit(f"geometry: {total} pins do not fit between {start:.3f} and {end:.3f} um")
    pins = []
    position = start
    for prefix, names in groups:
        for name in names:
            track = round((position + pitch / 2 - M5_OFFSET) / M5_PITCH)
            pins.append((prefix, name, M5_OFFSET + track * M5_PITCH))
            position += pitch
        position += gap
    return pins, pitch


def bank_south_windows(bank_width):
    """Management and spine windows on the bank's south edge, west to east, at one pin pitch"""
    management = len(bus_bits(BANK_MANAGEMENT_OUTPUTS))
    spine = sum(len(bus_bits(buses)) for _, buses in BANK_SPINE_GROUPS)
    split = SOUTH_SPLIT_TRACKS * M5_PITCH
    gaps = PIN_GROUP_GAP_TRACKS * M5_PITCH * (len(BANK_SPINE_GROUPS) - 1)
    span = bank_width - 2 * PIN_EDGE_CLEARANCE - split - gaps
    pitch = span / (management + spine)
    management_end = snap_down(PIN_EDGE_CLEARANCE + management * pitch, M5_PITCH)
    return ((PIN_EDGE_CLEARANCE, management_end),
            (management_end + split, bank_width - PIN_EDGE_CLEARANCE))


def bank_spine_pins(bank_width):
    """x of each spine pin in the bank's own frame, on M5 tracks"""
    _, (start, end) = bank_south_windows(bank_width)
    groups = [(prefix, bus_bits(buses)) for prefix, buses in BANK_SPINE_GROUPS]
    return spread_groups(start, end, groups)


def bank_management_pins(bank_width):
    (start, end), _ = bank_south_windows(bank_width)
    return spread_groups(start, end, [("mg_", bus_bits(BANK_MANAGEMENT_OUTPUTS))])


def decision_pin_name(lane, bank_name):
    prefix, _, rest = bank_name.partition("_")
    return f"{prefix}{lane}_{rest}"


def bank_width_of_decision(decision_width):
    return (decision_width - 3 * BANK_GAP) / 4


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
    inputs = block.inputs
    bank = block.bank
    decision = block.decision
    width = block.base_width if revision == "base" else block.narrow_width
    lines = []
    add = lines.append

    add("Netlists (standard cells at LEF size, scan flops' extra width, growth to routing)")
    for level in LEVELS:
        figures = inputs.figures[level]
        growth = inputs.settings[level]["growth"]
        add(f"  {level:14s} {figures['cells']:6d} cells  {figures['area']:8.1f} um2  "
            f"{figures['flops']:5d} flops  +{figures['scan']:6.1f} um2 scan  "
            f"+{growth * 100:.0f}%  -> {inputs.grown_area(level):7.1f} um2")
        add(f"  {'':14s} {figures['netlist']}")
    add("")
    for level, part in (("aqm_bank", bank), ("aqm_decision", decision)):
        settings = inputs.settings[level]
        add(f"{level}")
        add(f"  core {part.core_width:.3f} x {part.core_height:.3f} um, "
            f"die {part.width:.3f} x {part.height:.3f} um")
        add(f"  macros and halos {part.blocked:.1f} um2 (halo {settings['halo'][0]} x {settings['halo'][1]} um), "
            f"{part.taps} taps ({part.taps * inputs.tap_area:.1f} um2), free {part.free:.1f} um2")
        add(f"  utilization {part.placed_utilization * 100:.1f}% placed, "
            f"{part.utilization * 100:.1f}% routed (target {settings['utilization'] * 100:.0f}%)")
    add(f"  lane N spans x = N * {bank.width + BANK_GAP:.3f} to N * {bank.width + BANK_GAP:.3f} "
        f"+ {bank.width:.3f} um, under bank N")
    add("")
    add(f"Bank core width against the block's aspect (target {TARGET_ASPECT:g}, the least area within "
        f"{ASPECT_TOLERANCE:g})")
    for candidate in block.candidates:
        if abs(candidate.bank.core_width - bank.core_width) < 2.0:
            mark = "  <- chosen" if candidate is block else ""
            add(f"  {candidate.bank.core_width:7.3f} um  block {candidate.base_width:.3f} x "
                f"{candidate.height:.3f}  aspect {candidate.aspect:.3f}{mark}")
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
    for level in PARTITIONS:
        for key, value in make_variables(block, level, revision).items():
            add(f"  {level:13s} {key} = {value}")
    (mg_start, mg_end), (spine_start, spine_end) = bank_south_windows(bank.width)
    pins, pitch = bank_spine_pins(bank.width)
    add("")
    add(f"Bank south edge (M5, bank frame): management outputs {mg_start:.3f} to {mg_end:.3f} um, "
        f"spine {spine_start:.3f} to {spine_end:.3f} um")
    add(f"Spine pins: {len(pins)} per bank, pitch {pitch:.3f} um, "
        f"add {bank.width + BANK_GAP:.3f} um per lane in the decision unit's frame")
    for prefix, name, x in pins[:3] + pins[-3:]:
        add(f"    {name:16s} {x:8.3f}")
    return lines


def make_variables(block, level, revision):
    bank = block.bank
    decision = block.decision
    width = block.base_width if revision == "base" else block.narrow_width
    if level == "aqm_bank":
        margin = bank.margin
        management, spine = bank_south_windows(bank.width)
        return {
            "DIE_AREA": f"0 0 {bank.width:.3f} {bank.height:.3f}",
            "CORE_AREA": f"{margin:.3f} {margin:.3f} {bank.width - margin:.3f} {bank.height - margin:.3f}",
            "MANAGEMENT_PINS_UM": f"{management[0]:.3f} {management[1]:.3f}",
            "SPINE_PINS_UM": f"{spine[0]:.3f} {spine[1]:.3f}",
        }
    if level == "aqm_decision":
        margin = decision.margin
        _, spine = bank_south_windows(bank.width)
        return {
            "DIE_AREA": f"0 0 {decision.width:.3f} {decision.height:.3f}",
            "CORE_AREA": (f"{margin:.3f} {margin:.3f} {decision.width - margin:.3f} "
                          f"{decision.height - margin:.3f}"),
            "LANE_PITCH_UM": f"{bank.width + BANK_GAP:.3f}",
            "LANE_WIDTH_UM": f"{bank.width:.3f}",
            "SPINE_PINS_UM": f"{spine[0]:.3f} {spine[1]:.3f}",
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


def south_pin_rows(bank_width, level):
    """Name, layer, x and edge of each south pin of a bank, or north pin of a lane, in the level's frame"""
    spine, _ = bank_spine_pins(bank_width)
    rows = []
    if level == "aqm_bank":
        management, _ = bank_management_pins(bank_width)
        for _, name, x in management + spine:
            rows.append((name, "M5", x, "south"))
    elif level == "aqm_decision":
        lane_pitch = bank_width + BANK_GAP
        for lane in range(4):
            for _, name, x in spine:
                rows.append((decision_pin_name(lane, name), "M5", x + lane * lane_pitch, "north"))
    else:
        sys.exit(f"geometry: no partition pin table for {level}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=("base", "narrow"), default="base")
    parser.add_argument("--build", help="build folder holding LEVEL/synth/LEVEL.v (default: build)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="take one level's netlist from elsewhere")
    parser.add_argument("--make", metavar="LEVEL",
                        help="write the level's outline, placements and pin windows as make variables")
    parser.add_argument("--pins", metavar="LEVEL",
                        help="write the south pin table of aqm_bank or the lane pin table of aqm_decision")
    parser.add_argument("--out", help="file to write; the report goes to standard output")
    args = parser.parse_args()

    netlists = {}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"geometry: --netlist wants LEVEL=PATH with a level of {', '.join(LEVELS)}")
        netlists[level] = path
    block = choose_block(build=args.build, netlists=netlists)
    for name, value in block.channels().items():
        if value > CHANNEL_LIMIT + 1e-6 or value < 0:
            sys.exit(f"geometry: {name} is {value:.3f} um, outside 0 to {CHANNEL_LIMIT} um")

    lines = report(block, args.revision)
    if args.make:
        if args.make not in LEVELS:
            sys.exit(f"geometry: no level {args.make}")
        text = [f"# Generated by flow/geometry.py --make {args.make} --revision {args.revision}"]
        for key, value in make_variables(block, args.make, args.revision).items():
            text.append(f"export {key} = {value}")
    elif args.pins:
        text = [f"# Generated by flow/geometry.py --pins {args.pins}: name layer x edge"]
        for name, layer, x, edge in south_pin_rows(block.bank.width, args.pins):
            text.append(f"{name} {layer} {x:.3f} {edge}")
    else:
        text = lines

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print("\n".join(lines))
        print(f"geometry: wrote {args.out}")
    else:
        print("\n".join(text))


if __name__ == "__main__":
    main()
