#!/usr/bin/env python3
"""Hold a placed or routed level to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import geometry  # noqa: E402

# Targets of the architecture plan, by level
LEVELS = {
    "aqm_bank": {
        "utilization": 54.0,
        "macros": {"fakeregfile_128x64": 4},
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": 2,
        "sides": {
            "ev_": {"north"}, "evc_": {"north"}, "mg_": {"north"}, "cfg_": {"north"},
            "mg_done": {"south"}, "mg_rdata": {"south"}, "mg_ready": {"south"},
            "clk": {"north"}, "rst_n": {"north"}, "scan_": {"north"},
            "res_": {"south"}, "resc_": {"south"}, "cor_": {"south"},
        },
    },
    "aqm_decision": {
        "utilization": 52.0,
        "macros": {"fakeram7_64x256": 4},
        "max_layer": "M6",
        "supply_layer": "M6",
        "chains": 2,
        "sides": {
            "res": {"north"}, "cor": {"north"},
            "ret_": {"west"}, "prf_": {"west"},
            "clk": {"north", "west"}, "rst_n": {"north", "west"}, "scan_": {"north", "west"},
        },
    },
    "lombok_aqm": {
        "utilization": None,
        "macros": {},
        "max_layer": "M7",
        "supply_layer": "M9",
        "chains": 8,
        "sides": {
            "req": {"west"}, "dec": {"west"}, "dep_": {"south"},
            "apb_": {"north"}, "clk": {"north"}, "pclk": {"north"}, "rst_n": {"north"},
            "presetn": {"north"}, "scan_": {"north"}, "test_mode": {"north"},
        },
    },
}

SPARE_NAME = re.compile(r"^spare_g\d+_")

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
KEEP_OUT = 0.12
TOLERANCE = 0.5

# Orientation names in DEF, and whether each turns the macro
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

failures = []


def report(rule, passed, detail):
    print(f"check_floorplan: {'pass' if passed else 'FAIL'} {rule}: {detail}")
    if not passed:
        failures.append(rule)


def read_config(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and "$(" not in match.group(2):
                values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    masters = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


def statements(lines):
    """Yield the statements of a DEF section, each as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "routed_layers": set(), "routed": False}
    with open(path) as handle:
        text = [line for line in handle.read().splitlines() if not line.lstrip().startswith("#")]
    sections = {}
    current = None
    header = []
    for line in text:
        stripped = line.strip()
        if current is None:
            match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+", stripped)
            if match:
                current = match.group(1)
                sections[current] = []
                continue
            header.append(line)
        elif stripped == f"END {current}":
            current = None
        else:
            sections[current].append(line)

    for words in statements(header):
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            design["rows"].append(words)
    if "dbu" not in design or "die" not in design:
        raise ValueError("no UNITS or DIEAREA")
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in sections:
            raise ValueError(f"no {key} section")

    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, location, orientation = "UNPLACED", None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (float(words[index + 2]), float(words[index + 3]))
                orientation = words[index + 5]
        design["components"][name] = {"master": master, "status": status,
                                       "location": location, "orient": orientation}

    for words in statements(sections["PINS"]):
        if words[0] != "-":
            continue
        pin = {"layer": None, "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][words[1]] = pin

    for words in statements(sections["NETS"]):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                design["routed"] = True
                design["routed_layers"].add(words[position + 1])

    for words in statements(sections.get("SPECIALNETS", [])):
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                design["special_layers"].add(words[position + 1])
    return design


def union_area(boxes):
    """Area covered by a set of rectangles."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_utilization(design, masters, config, rules, stage):
    dbu = design["dbu"]
    if rules["utilization"] is None:
        report("utilization", True, "no target at this level")
        return
    target = float(config.get("UTILIZATION_TARGET", "nan"))
    report("utilization target in the configuration", target == rules["utilization"],
           f"{target} against the plan's {rules['utilization']}")
    if not design["rows"]:
        report("utilization", False, "the DEF has no rows")
        return
    row_boxes = []
    for words in design["rows"]:
        site, x, y = words[2], float(words[3]) / dbu, float(words[4]) / dbu
        count_x, count_y = int(words[words.index("DO") + 1]), int(words[words.index("BY") + 1])
        width, height = masters_site(masters, site)
        row_boxes.append((x, y, x + width * count_x, y + height * count_y))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    blocked = []
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report("utilization", False, f"no LEF for {component['master']}")
            return
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            x, y = component["location"][0] / dbu, component["location"][1] / dbu
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = (max(x - halo_x, core[0]), max(y - halo_y, core[1]),
                   min(x + width + halo_x, core[2]), min(y + height + halo_y, core[3]))
            blocked.append(box)
        elif re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - union_area(blocked)
    utilization = 100.0 * cell_area / free
    if stage == "routed":
        low, high = target - 1.0, target + 1.0
    else:
        growth = float(config.get("GROWTH_ALLOWANCE", "0"))
        low, high = target / (1.0 + growth / 100.0) - 2.0, target + 1.0
    report(f"utilization ({stage})", low <= utilization <= high,
           f"{utilization:.1f}% of {free:.0f} um2, expected {low:.1f} to {high:.1f}%")


def masters_site(masters, site):
    # ASAP7's one site; rows of other sites are not used here
    if site != "asap7sc7p5t":
        raise ValueError(f"unknown site {site}")
    return 0.054, 0.27


def pin_side(location, die, dbu):
    x, y = location[0] / dbu, location[1] / dbu
    left, bottom, right, top = (value / dbu for value in die)
    if abs(y - top) <= TOLERANCE:
        return "north", x
    if abs(y - bottom) <= TOLERANCE:
        return "south", x
    if abs(x - left) <= TOLERANCE:
        return "west", y
    if abs(x - right) <= TOLERANCE:
        return "east", y
    return "inside", x


def check_pins(design, rules, level, revision):
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    wrong = []
    unmatched = []
    unplaced = []
    north_south = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        side, along = pin_side(pin["location"], die, dbu)
        prefixes = [p for p in rules["sides"] if name.startswith(p)]
        if not prefixes:
            unmatched.append(name)
            continue
        allowed = rules["sides"][max(prefixes, key=len)]
        if side not in allowed:
            wrong.append(f"{name} on {side}")
        if side in ("north", "south"):
            north_south.append((name, along))
    report("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    report("pins named by the plan", not unmatched, f"{len(unmatched)} with no side {unmatched[:5]}")
    report("pin sides", not wrong, f"{len(design['pins'])} pins, {len(wrong)} on a wrong side {wrong[:5]}")

    if level != "lombok_aqm":
        report("north and south keep-out", True, "applies to the top only")
        return
    # The narrower revision gives up the eastern 12% of the base width
    narrow = width * (1.0 - KEEP_OUT) if revision == "base" else width
    east_limit = width * (1.0 - KEEP_OUT)
    narrow_limit = narrow * (1.0 - KEEP_OUT)
    in_strip = [n for n, x in north_south if x > east_limit]
    past_narrow = [n for n, x in north_south if x > narrow_limit]
    report("no pin in the eastern 12% of north and south", not in_strip,
           f"limit {east_limit:.1f} um, {len(in_strip)} past it {in_strip[:5]}")
    report("north and south pins within 88% of the narrower outline (R12)", not past_narrow,
           f"limit {narrow_limit:.1f} um, {len(past_narrow)} past it {past_narrow[:5]}")


def check_pin_table(design, level):
    """South pins of a bank, and north pins of each lane, where the block geometry puts them"""
    if level not in geometry.PARTITIONS:
        report("partition pin table", True, "applies to the partitions only")
        return
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    bank_width = width if level == "aqm_bank" else geometry.bank_width_of_decision(width)
    rows = geometry.south_pin_rows(bank_width, level)
    off = []
    for name, layer, x, edge in rows:
        pin = design["pins"].get(name)
        if pin is None or pin["location"] is None:
            off.append(f"{name} missing")
            continue
        side, along = pin_side(pin["location"], die, dbu)
        if side != edge or pin["layer"] != layer or abs(along - x) > geometry.M5_PITCH / 2:
            off.append(f"{name} at {side} {along:.3f} on {pin['layer']}, table {edge} {x:.3f} on {layer}")
    report("pins at the block geometry's places", not off,
           f"{len(rows)} pins in the table, {len(off)} off it {off[:3]}")


def check_macros(design, masters, rules):
    dbu = design["dbu"]
    die = design["die"]
    middle = (die[0] + die[2]) / 2.0
    found = {}
    problems = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        found[component["master"]] = found.get(component["master"], 0) + 1
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name} is {component['status']}")
            continue
        if orient not in ("R0", "MY"):
            problems.append(f"{name} is {orient}")
            continue
        x = component["location"][0]
        width = master["size"][0] * dbu
        grid_x = round(x / (0.054 * dbu), 6)
        grid_y = round(component["location"][1] / (0.27 * dbu), 6)
        if grid_x != int(grid_x) or grid_y != int(grid_y):
            problems.append(f"{name} is off the placement grid")
        # Every macro pin lies on the west edge in R0 and on the east edge in
        # MY. Bank macros stand against the core's sides and face the middle,
        # and each decision macro ends its lane and faces west along it.
        faces_east = orient == "MY"
        west_half = x + width / 2.0 < middle
        if component["master"] == "fakeregfile_128x64" and faces_east != west_half:
            problems.append(f"{name} ({orient}) faces away from the logic")
        if component["master"] == "fakeram7_64x256" and orient != "R0":
            problems.append(f"{name} ({orient}) does not face its lane to the west")
    report("macro count", found == rules["macros"], f"found {found}, plan {rules['macros']}")
    report("macro orientation and grid", not problems, "; ".join(problems) if problems else
           "unrotated, pins toward the logic, on the placement grid")


def check_layers(design, config, rules):
    max_layer = config.get("MAX_ROUTING_LAYER")
    report("routing layers in the configuration", max_layer == rules["max_layer"]
           and config.get("MIN_ROUTING_LAYER") == "M2",
           f"M{config.get('MIN_ROUTING_LAYER', '?')[1:]} to {max_layer}, plan M2 to {rules['max_layer']}")
    limit = LAYERS.index(rules["max_layer"])
    high_pins = [n for n, p in design["pins"].items()
                 if p["layer"] and LAYERS.index(p["layer"]) > limit]
    report("pin layers", not high_pins, f"{len(high_pins)} above {rules['max_layer']} {high_pins[:5]}")
    supply_limit = LAYERS.index(rules["supply_layer"])
    high_supply = sorted(l for l in design["special_layers"]
                         if l in LAYERS and LAYERS.index(l) > supply_limit)
    report("supply layers", bool(design["special_layers"]) and not high_supply,
           f"{sorted(design['special_layers'])}, limit {rules['supply_layer']}")
    if design["routed"]:
        high_wires = sorted(l for l in design["routed_layers"]
                            if l in LAYERS and LAYERS.index(l) > limit)
        report("signal wire layers", not high_wires,
               f"{sorted(design['routed_layers'])}, limit {rules['max_layer']}")


def check_chains(design, rules, config):
    components = design["components"]
    expected = rules["chains"]
    if config.get("SCAN_CHAINS") is not None:
        report("chains in the configuration", int(config["SCAN_CHAINS"]) == expected,
               f"{config['SCAN_CHAINS']} against the plan's {expected}")

    # Index the nets by the pins on them
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net

    def scan_loads(net, seen):
        """SI pins and ports behind a net, through buffers and inverters."""
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
                continue
            master = components.get(owner, {}).get("master", "")
            if pin == "SI":
                found.append((owner, pin))
            elif re.match(r"^(BUF|INV|HB)", master) and pin == "A" and owner not in seen:
                seen.add(owner)
                output = pin_net.get((owner, "Y"))
                if output:
                    found.extend(scan_loads(output, seen))
        return found

    # Spare flops stay off the chains, so that a fix that uses one leaves them as they are
    scan_masters = {n for n, c in components.items() if re.match(r"^SDF[HL]x", c["master"])}
    spares = {n for n in scan_masters if SPARE_NAME.match(n)}
    flops = scan_masters - spares
    plain = sorted(n for n, c in components.items() if re.match(r"^DFF[HL]Q", c["master"]))
    report("no flop without scan", not plain, f"{len(plain)} plain flops {plain[:5]}")

    on_chain = set()
    problems = []
    lengths = []
    for chain in range(expected):
        start = f"scan_in[{chain}]"
        finish = f"scan_out[{chain}]"
        net = pin_net.get(("PIN", start))
        if net is None:
            problems.append(f"{start} has no net")
            continue
        length = 0
        while True:
            loads = [l for l in scan_loads(net, set()) if l != ("PIN", start)]
            ends = [l for l in loads if l == ("PIN", finish)]
            inputs = [l for l in loads if l[1] == "SI"]
            if ends and not inputs:
                break
            if len(inputs) != 1:
                problems.append(f"chain {chain} splits or stops after {length} flops ({loads[:4]})")
                break
            flop = inputs[0][0]
            if flop in on_chain:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            on_chain.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
            if net is None:
                problems.append(f"{flop} has no QN net")
                break
        lengths.append(length)
    missing = sorted(flops - on_chain)
    report("scan chains", not problems and expected > 0,
           f"{expected} chains of {lengths} flops" + (f"; {problems}" if problems else ""))
    report("every scan flop on a chain", not missing, f"{len(flops)} scan flops, {len(missing)} off chain {missing[:5]}")
    spares_on_chain = sorted(spares & on_chain)
    report("spare flops off the chains", not spares_on_chain,
           f"{len(spares)} spare flops, {len(spares_on_chain)} on a chain {spares_on_chain[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--revision", default="base", choices=["base", "narrow"])
    parser.add_argument("--stage", choices=["placed", "routed"])
    parser.add_argument("--only", choices=["pins"], help="hold the layout to one group of rules")
    args = parser.parse_args()
    rules = LEVELS[args.level]

    try:
        config = read_config(args.config)
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ValueError("FLOW_HOME is not set")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
        if not lefs:
            raise ValueError("no LEF files under the platform")
        masters = read_lefs(lefs)
        print(f"check_floorplan: reading {args.def_file}")
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL cannot read the inputs: {error}")
        return 1

    stage = args.stage or ("routed" if design["routed"] else "placed")
    print(f"check_floorplan: {args.level}, {stage}, {len(design['components'])} components, "
          f"{len(design['pins'])} pins")
    try:
        if args.only == "pins":
            check_pins(design, rules, args.level, args.revision)
        else:
            check_utilization(design, masters, config, rules, stage)
            check_pins(design, rules, args.level, args.revision)
            check_pin_table(design, args.level)
            check_macros(design, masters, rules)
            check_layers(design, config, rules)
            check_chains(design, rules, config)
    except (KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_floorplan: FAIL cannot complete the checks: {error!r}")
        return 1

    if failures:
        print(f"check_floorplan: {len(failures)} rule(s) missed: {', '.join(failures)}")
        return 1
    print("check_floorplan: every rule met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
