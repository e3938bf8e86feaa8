#!/usr/bin/env python3
"""Hold the top's layout to its channel widths, M7 reservation and partition feeds."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import geometry  # noqa: E402

# Targets of the specification and the plan
CHANNEL_LIMIT_UM = 12.0
RESERVED_SHARE = 1.0 / 3.0
FEED_PITCH_UM = 16.0
PARTITIONS = {"aqm_bank": 4, "aqm_decision": 1}
SUPPLIES = ("VDD", "VSS")

failures = []


def report(rule, passed, detail):
    print(f"check_top_floorplan: {'PASS' if passed else 'FAIL'} {rule}: {detail}")
    if not passed:
        failures.append(rule)


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def statements(words):
    """Split a section's words into statements that end in ';'."""
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)


def read_lef(paths):
    """Macro sizes and supply pins, layer widths and spacings, and via shapes by layer"""
    sizes, widths, spacings, vias, supplies = {}, {}, {}, {}, {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        section = None
        pin = None
        via_layer = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("MACRO", "LAYER", "VIA") and section is None:
                section = (words[0], words[1])
                via_layer = None
                if words[0] == "VIA":
                    vias[words[1]] = {}
                continue
            if section is None:
                continue
            kind, name = section
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                section = None
                continue
            if kind == "MACRO" and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[0] == "PIN":
                pin = words[1]
                via_layer = None
            elif kind == "MACRO" and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif kind == "MACRO" and pin in SUPPLIES and words[0] == "LAYER":
                via_layer = words[1]
            elif kind == "MACRO" and pin in SUPPLIES and words[0] == "RECT" and via_layer == "M6":
                box = [float(value) for value in words[1:5]]
                supplies.setdefault(name, []).append((pin, box))
            elif kind == "LAYER" and words[0] == "WIDTH" and name not in widths:
                widths[name] = float(words[1])
            elif kind == "LAYER" and words[0] == "SPACING" and len(words) == 3 and name not in spacings:
                spacings[name] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                via_layer = words[1]
            elif kind == "VIA" and words[0] == "RECT" and via_layer:
                box = [float(value) for value in words[1:5]]
                vias[name].setdefault(via_layer, []).append(box)
    return sizes, widths, spacings, vias, supplies


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    design = {"components": {}, "pins": [], "tracks": {}, "blockages": [], "vias": {},
              "special": [], "wires": [], "via_uses": []}
    section_names = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES")
    sections = {}
    header = []
    current = None
    for line in text.splitlines():
        stripped = line.strip()
        if current is None:
            match = re.match(r"^(\w+)\s+\d+\s*;", stripped)
            if match and match.group(1) in section_names:
                current = match.group(1)
                sections[current] = []
                continue
            header.append(line)
        elif stripped == f"END {current}":
            current = None
        else:
            sections[current].append(line)

    for words in statements(tokens("\n".join(header))):
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "TRACKS":
            design["tracks"][(words[1], words[8])] = (float(words[2]), int(words[4]), float(words[6]))
    if "dbu" not in design or "die" not in design:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    for key in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if key not in sections:
            raise ValueError(f"{path}: no {key} section")

    for words in statements(tokens("\n".join(sections["COMPONENTS"]))):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (float(words[index + 2]), float(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    for words in statements(tokens("\n".join(sections["PINS"]))):
        if words[0] != "-":
            continue
        layers = [(words[i + 1], [float(v) for v in (words[i + 3], words[i + 4], words[i + 7], words[i + 8])])
                  for i, word in enumerate(words) if word == "LAYER"]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]), float(words[index + 3]))
        for layer, box in layers:
            if location:
                design["pins"].append((words[1], layer, [box[0] + location[0], box[1] + location[1],
                                                         box[2] + location[0], box[3] + location[1]]))

    for words in statements(tokens("\n".join(sections.get("VIAS", [])))):
        if words[0] != "-":
            continue
        via = {}
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                via.setdefault(layer, []).append([float(words[index + j]) for j in (3, 4, 7, 8)])
            elif word in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS"):
                via[word] = words[index + 1:index + (5 if word == "ENCLOSURE" else 4 if word == "LAYERS" else 3)]
        if "LAYERS" in via:
            cut_x, cut_y = (float(v) for v in via["CUTSIZE"])
            space_x, space_y = (float(v) for v in via["CUTSPACING"])
            rows, columns = (int(v) for v in via.get("ROWCOL", ["1", "1"]))
            enclosure = [float(v) for v in via["ENCLOSURE"]]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, _, top = via["LAYERS"]
            for layer, (extra_x, extra_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                half_x, half_y = width / 2 + extra_x, height / 2 + extra_y
                via.setdefault(layer, []).append([-half_x, -half_y, half_x, half_y])
        design["vias"][words[1]] = via

    for words in statements(tokens("\n".join(sections.get("BLOCKAGES", [])))):
        if words[0] == "-" and words[1] == "LAYER":
            numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
            design["blockages"].append((words[2], numbers[:4]))

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for words in statements(tokens("\n".join(sections.get(section, [])))):
            if words[0] == "-":
                read_routing(words, special, design)
    return design


def read_routing(words, special, design):
    """Collect the wires and vias of one net as (net, layer, box) and (net, via, point)."""
    net = words[1]
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        width = None
        if special and index < len(words) and re.match(r"^\d+$", words[index]):
            width = float(words[index])
            index += 1
        point = None
        while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER") \
                and not (words[index] == "+" and words[index + 1] not in ("SHAPE", "MASK", "STYLE")):
            word = words[index]
            if word == "+":
                index += 3
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else float(values[0])
                y = point[1] if values[1] == "*" else float(values[1])
                if point is not None:
                    target = design["special"] if special else design["wires"]
                    target.append((net, layer, width, point, (x, y)))
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                # A patch is RECT ( dx1 dy1 dx2 dy2 ), or the same in two pairs
                close = words.index(")", index)
                if close - index - 2 < 4:
                    close = words.index(")", close + 1)
                values = [float(v) for v in words[index + 1:close] if v not in ("(", ")")]
                target = design["special"] if special else design["wires"]
                target.append((net, layer, "rect", (point[0] + values[0], point[1] + values[1]),
                               (point[0] + values[2], point[1] + values[3])))
                index = close + 1
            elif word in ("MASK", "VIRTUAL"):
                index += 2
            else:
                design["via_uses"].append((net, word, point))
                index += 1


def m7_shapes(design, widths, lef_vias):
    """Every M7 rectangle of the block, in DEF units, with its owner and direction"""
    dbu = design["dbu"]
    default_half = widths.get("M7", 0.032) * dbu / 2
    shapes = []
    for source in ("special", "wires"):
        for net, layer, width, start, end in design[source]:
            if layer != "M7":
                continue
            if width == "rect":
                box = [min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])]
                shapes.append((net, box, "patch"))
                continue
            half = width / 2 if width else default_half
            box = [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half]
            if start[0] == end[0]:
                direction = "vertical"
            elif start[1] == end[1]:
                direction = "horizontal"
            else:
                direction = "diagonal"
            shapes.append((net, box, direction))
    for net, name, point in design["via_uses"]:
        if name in design["vias"]:
            boxes = design["vias"][name].get("M7", [])
        else:
            boxes = [[value * dbu for value in box] for box in lef_vias.get(name, {}).get("M7", [])]
        for box in boxes:
            shapes.append((net, [point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]], "via"))
    for name, layer, box in design["pins"]:
        if layer == "M7":
            shapes.append((name, box, "pin"))
    return shapes


def check_partitions(design, sizes):
    dbu = design["dbu"]
    placed = {}
    for name, component in design["components"].items():
        if component["master"] in PARTITIONS:
            placed.setdefault(component["master"], []).append((name, component))
    counts = {master: len(placed.get(master, [])) for master in PARTITIONS}
    report("partitions present", counts == PARTITIONS, f"found {counts}, want {PARTITIONS}")
    loose = [name for items in placed.values() for name, c in items
             if c["status"] not in ("FIXED", "FIRM") or c["orient"] != "N"]
    report("partitions fixed and unturned", not loose, f"{len(loose)} not fixed at R0 {loose}")
    missing = [master for master in placed if master not in sizes]
    if missing:
        report("partition sizes", False, f"no LEF size for {missing}")
        return None
    boxes = {}
    for master, items in placed.items():
        width, height = sizes[master]
        for name, component in items:
            x, y = component["location"]
            boxes[name] = (master, x / dbu, y / dbu, x / dbu + width, y / dbu + height)
    return boxes


def check_channels(design, boxes):
    dbu = design["dbu"]
    die_top = design["die"][3] / dbu
    banks = sorted((box for box in boxes.values() if box[0] == "aqm_bank"), key=lambda box: box[1])
    decisions = [box for box in boxes.values() if box[0] == "aqm_decision"]
    if len(banks) != 4 or len(decisions) != 1:
        report("channel widths", False, "needs four banks and one decision unit")
        return
    decision = decisions[0]

    widths = []
    for bank in banks:
        widths.append(("north channel", die_top - bank[4]))
        widths.append(("middle channel", bank[2] - decision[4]))
    for west, east in zip(banks, banks[1:]):
        widths.append(("gap between banks", east[1] - west[3]))
    for name in ("north channel", "middle channel", "gap between banks"):
        values = [value for kind, value in widths if kind == name]
        bad = [value for value in values if value < -1e-6 or value > CHANNEL_LIMIT_UM + 1e-6]
        report(f"{name} within {CHANNEL_LIMIT_UM:g} um", not bad,
               f"{min(values):.3f} to {max(values):.3f} um over {len(values)}")
    row = (banks[0][1], banks[-1][3])
    report("decision unit as wide as the bank row, below it",
           abs(row[0] - decision[1]) < 1e-3 and abs(row[1] - decision[3]) < 1e-3,
           f"banks {row[0]:.3f} to {row[1]:.3f} um, decision unit {decision[1]:.3f} to {decision[3]:.3f} um")


def check_m7(design, widths, spacings, lef_vias):
    dbu = design["dbu"]
    die = design["die"]
    if ("X", "M7") not in design["tracks"]:
        report("M7 tracks", False, "no vertical M7 track pattern in the DEF")
        return []
    origin, count, step = design["tracks"][("X", "M7")]
    half = widths.get("M7", 0.032) * dbu / 2
    keep = half + spacings.get("M7", 0.032) * dbu
    shapes = m7_shapes(design, widths, lef_vias)

    # Tracks that a full-height M7 blockage covers
    blocks = [box for layer, box in design["blockages"] if layer == "M7"
              and box[1] <= die[1] and box[3] >= die[3]]
    blocked = [any(box[0] <= origin + t * step - half and box[2] >= origin + t * step + half for box in blocks)
               for t in range(count)]

    # Tracks that no shape of the block comes within spacing of
    free = [True] * count
    for _, box, _ in shapes:
        low = int((box[0] - keep - origin) // step) + 1
        high = int((box[2] + keep - origin) // step)
        for track in range(max(low - 1, 0), min(high + 2, count)):
            centre = origin + track * step
            if box[0] < centre + keep and box[2] > centre - keep:
                free[track] = False

    reserved = [b and f for b, f in zip(blocked, free)]
    period = geometry.M7_PERIOD_TRACKS
    periods = count // period
    if periods == 0:
        report("M7 reservation", False, f"{count} tracks, under one period of {period}")
        return shapes
    pattern = {t for t in range(period) if reserved[t]}
    shares = [sum(reserved[p * period:(p + 1) * period]) / period for p in range(periods)]
    report(f"a third of every M7 period reserved", min(shares) >= RESERVED_SHARE - 1e-9,
           f"{periods} whole periods of {period} tracks, least share {min(shares) * 100:.1f}%")
    stray = [t for t in range(count) if reserved[t] != ((t % period) in pattern)]
    report("the same tracks in every period", not stray,
           f"{len(pattern)} tracks a period, {len(stray)} tracks off the pattern {stray[:5]}")
    taken = [t for t in range(count) if blocked[t] and not free[t]]
    report("reserved tracks free of the block's M7", not taken,
           f"{sum(blocked)} blocked tracks, {len(taken)} with a wire, via or pin of the block {taken[:5]}")

    across = [(net, box) for net, box, direction in shapes if direction in ("horizontal", "diagonal")]
    report("M7 carries vertical runs only", not across,
           f"{len(shapes)} M7 shapes, {len(across)} across {[net for net, _ in across[:5]]}")
    return shapes


def check_feeds(design, boxes, shapes, supplies):
    """Along each partition's M6 supply pin, M7 feeds with a via no more than the feed pitch apart"""
    dbu = design["dbu"]
    vias = [(net, point[0] / dbu, point[1] / dbu) for net, via, point in design["via_uses"]
            if "M6" in design["vias"].get(via, {}) and "M7" in design["vias"].get(via, {})]
    straps = [(net, (box[0] + box[2]) / 2 / dbu, box[1] / dbu, box[3] / dbu)
              for net, box, direction in shapes if net in SUPPLIES and direction == "vertical"]
    worst = 0.0
    pins = 0
    detail = []
    for name, (master, left, bottom, _, _) in sorted(boxes.items()):
        if master not in supplies:
            detail.append(f"{master} has no M6 supply pins")
            continue
        for supply, box in supplies[master]:
            x1, y1, x2, y2 = box[0] + left, box[1] + bottom, box[2] + left, box[3] + bottom
            feeds = sorted(x for net, x, low, high in straps
                           if net == supply and x1 <= x <= x2 and low <= y1 and high >= y2
                           and any(n == supply and abs(vx - x) < 0.3 and y1 <= vy <= y2 for n, vx, vy in vias))
            edges = [x1] + feeds + [x2]
            widest = max(b - a for a, b in zip(edges, edges[1:])) if feeds else float("inf")
            worst = max(worst, widest)
            pins += 1
            if widest > FEED_PITCH_UM:
                detail.append(f"{name} {supply} at y {y1:.3f} {widest:.1f} um")
    report(f"M7 feeds along every partition M6 supply pin within {FEED_PITCH_UM:g} um", not detail and pins > 0,
           f"{pins} pins, widest span {worst:.3f} um {detail[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts")
    parser.add_argument("--tech-lef", default=None)
    args = parser.parse_args()

    tech = args.tech_lef
    if tech is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            sys.exit("check_top_floorplan: FLOW_HOME is not set and no --tech-lef is given")
        tech = os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
    for path in [args.def_path, tech] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"check_top_floorplan: {path} does not exist")

    print(f"check_top_floorplan: reading {args.def_path}")
    sizes, widths, spacings, lef_vias, supplies = read_lef([tech] + args.lef)
    design = read_def(args.def_path)
    print(f"check_top_floorplan: {len(design['components'])} components, "
          f"{len(design['special']) + len(design['wires'])} wire segments, {len(design['via_uses'])} vias")

    boxes = check_partitions(design, sizes)
    if boxes:
        check_channels(design, boxes)
    shapes = check_m7(design, widths, spacings, lef_vias)
    if boxes:
        check_feeds(design, boxes, shapes, supplies)

    if failures:
        print(f"check_top_floorplan: {len(failures)} rule(s) missed")
        sys.exit(1)
    print("check_top_floorplan: all rules met")


if __name__ == "__main__":
    main()
