#!/usr/bin/env python3
# Bad spare layouts from a good one

import argparse
import re
import sys
from pathlib import Path

from check_spares import CLOCK_BUFFER, CLOCK_GATE, TIE_SUBCLASSES, CheckError, Level, read_lef


def loose(name):
    # Match a name whatever characters the writer escaped in it
    return "".join(r"\\?" + re.escape(character) for character in name)


def edit_section(text, section, edit):
    match = re.search(rf"^([ \t]*{section}[ \t]+)(\d+)([ \t]*;)(.*?)(^[ \t]*END[ \t]+{section}\b)", text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"the good DEF has no {section} section")
    pieces = match.group(4).split(";")
    records = edit([piece for piece in pieces[:-1] if piece.strip()])
    body = "".join(record + ";" for record in records) + pieces[-1]
    header = match.group(1) + str(len(records)) + match.group(3)
    return text[:match.start()] + header + body + text[match.start(5):]


def record_name(record):
    return re.sub(r"\\(.)", r"\1", record.split()[1])


def connection(instance, pin):
    return re.compile(r"\s*\(\s*" + loose(instance) + r"\s+" + loose(pin) + r"\s*\)")


def split_net(record):
    # Connections stand before the first option, wiring after it
    option = re.search(r"\s\+\s*(?!SYNTHESIZED)[A-Z]", record)
    return (record[:option.start()], record[option.start():]) if option else (record, "")


def raw_names(text):
    names = {}

    def collect(records):
        for record in records:
            names[record_name(record)] = record.split()[1]
        return records

    edit_section(text, "COMPONENTS", collect)
    return names


def drop_components(text, names):
    def components(records):
        return [record for record in records if record_name(record) not in names]

    def drop(match):
        return "" if re.sub(r"\\(.)", r"\1", match.group(1)) in names else match.group(0)

    def nets(records):
        kept = []
        for record in records:
            head, wiring = split_net(record)
            head = re.sub(r"\s*\(\s*(\S+)\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\)", drop, head)
            if "(" in head:
                kept.append(head + wiring)
        return kept

    return edit_section(edit_section(text, "COMPONENTS", components), "NETS", nets)


def move_pin(text, instance, pin, net):
    # Take one pin off its net and put it on another, which is made if needed
    instance = raw_names(text)[instance]

    def nets(records):
        pattern = connection(instance, pin)
        moved = []
        found = False
        for record in records:
            record = pattern.sub("", record)
            if record_name(record) == net:
                record = re.sub(r"^(\s*-\s+\S+)", lambda head: f"{head.group(1)} ( {instance} {pin} )", record)
                found = True
            moved.append(record)
        if not found:
            moved.append(f"\n    - {net} ( {instance} {pin} ) + USE SIGNAL ")
        return moved

    return edit_section(text, "NETS", nets)


def statement(netlist, name):
    written = re.escape(name) + r"\s*\(" if re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape("\\" + name) + r"\s+\("
    match = re.search(r"(?m)^[ \t]*[A-Za-z_]\w*\s+" + written, netlist)
    if not match:
        raise CheckError(f"the good netlist has no instance {name}")
    return match.start(), netlist.index(";", match.end()) + 1


def drop_instances(netlist, names):
    pieces = []
    start = 0
    for match in re.finditer(r"(?m)^[ \t]*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", netlist):
        if match.start() < start or match.group(1).lstrip("\\") not in names:
            continue
        pieces.append(netlist[start:match.start()])
        start = netlist.index(";", match.end()) + 1
        if netlist[start:start + 1] == "\n":
            start += 1
    return "".join(pieces) + netlist[start:]


def written_net(netlist, instance, pin):
    start, end = statement(netlist, instance)
    found = re.search(r"\." + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)", netlist[start:end])
    if not found:
        raise CheckError(f"the good netlist does not connect {instance}/{pin}")
    return found.group(1)


def connect(netlist, instance, pin, net):
    start, end = statement(netlist, instance)
    text = netlist[start:end]
    pattern = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    if pattern.search(text):
        text = pattern.sub(lambda _: f".{pin}({net})", text, count=1)
    else:
        text = re.sub(r"\(", f"(.{pin}({net}),\n    ", text, count=1)
    return netlist[:start] + text + netlist[end:]


def rename_master(netlist, instance, master):
    start, end = statement(netlist, instance)
    text = re.sub(r"^(\s*)\S+", lambda head: head.group(1) + master, netlist[start:end], count=1)
    return netlist[:start] + text + netlist[end:]


def main():
    parser = argparse.ArgumentParser(description="Bad spare layouts from a good DEF and netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True, help="masters of one group at this level")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        level = Level(args.level, args.def_path, args.netlist, masters, args.cells.split(), args.tie_cell,
                      args.reach_um, args.clock_port)
        level.load()
        if len(level.complete) < 2:
            raise CheckError(f"the good layout has {len(level.complete)} complete groups, too few to spoil")
        good_def = Path(args.def_path).read_text()
        good_netlist = Path(args.netlist).read_text()
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        cases = []

        def keep(case, layout, netlist, expected, whole=False):
            (out / f"{case}.def").write_text(layout)
            if netlist is not None:
                (out / f"{case}.v").write_text(netlist)
            expected = expected if whole else f"{args.level}: {expected}"
            (out / f"{case}.expected").write_text(expected + "\n")
            cases.append(case)
            print(f"spares bad cases: {case}: {expected}", flush=True)

        components = level.layout.components
        group = level.complete[0]
        members = level.groups[group]
        tie_net = f"spare_g{group}_tie_lo"

        def placed_logic(accept):
            return [name for name in level.logic if components[name][1] is not None and accept(name)]

        def nearest(name, candidates):
            x, y, _ = components[name][1]
            return min(candidates, key=lambda other: (components[other][1][0] - x) ** 2
                       + (components[other][1][1] - y) ** 2)

        def plain_cell(name):
            return not CLOCK_BUFFER.match(components[name][0]) and not CLOCK_GATE.match(components[name][0])

        # Remove the group whose loss leaves a logic cell farthest, and more
        # groups only if one is not enough
        removed = []
        remaining = list(level.complete)
        distances = level.distances(level.complete)
        distance, far_cell = level.farthest(remaining, distances)
        while distance <= args.reach_um and len(remaining) > 1:
            choice = max(remaining, key=lambda g: level.farthest([r for r in remaining if r != g], distances)[0])
            remaining.remove(choice)
            removed.append(choice)
            distance, far_cell = level.farthest(remaining, distances)
        if distance <= args.reach_um:
            raise CheckError("no removal of groups leaves a logic cell beyond reach")
        print(f"spares bad cases: removing group(s) {' '.join(map(str, removed))} leaves {far_cell} "
              f"{distance:.1f} um away", flush=True)
        names = {name for g in removed for name in level.groups[g].values()}
        keep("group_removed", drop_components(good_def, names), drop_instances(good_netlist, names),
             level.reach_miss(distance, far_cell))

        # Load a spare output with the nearest plain logic cell's input
        spare = members["0"]
        output = level.master(spare).outputs()[0]
        def data_inputs(name):
            master = level.master(name)
            return [pin for pin in master.inputs() if pin not in master.clock_pins()
                    and (name, pin) in level.layout.net_of]

        load = nearest(spare, placed_logic(lambda name: plain_cell(name) and data_inputs(name)))
        load_pin = data_inputs(load)[0]
        layout = good_def
        if (spare, output) in level.layout.net_of:
            net = level.layout.net_of[(spare, output)]
            written = written_net(good_netlist, spare, output)
        else:
            net = written = f"{spare}_{output}_load"
            layout = move_pin(layout, spare, output, net)
        netlist = connect(connect(good_netlist, load, load_pin, written), spare, output, written)
        keep("output_loaded", move_pin(layout, load, load_pin, net), netlist,
             f"{spare}/{output} drives {load}/{load_pin}")

        # Move a spare input onto the output net of the nearest plain logic cell
        spare = members["1"]
        pin = level.master(spare).inputs()[0]
        drivers = placed_logic(lambda name: plain_cell(name) and any(
            (name, out_pin) in level.layout.net_of for out_pin in level.master(name).outputs()))
        driver = nearest(spare, drivers)
        driver_pin = next(p for p in level.master(driver).outputs() if (driver, p) in level.layout.net_of)
        net = level.layout.net_of[(driver, driver_pin)]
        netlist = connect(good_netlist, spare, pin, written_net(good_netlist, driver, driver_pin))
        keep("input_untied", move_pin(good_def, spare, pin, net), netlist,
             f"{spare}/{pin} is on net {net}, not {tie_net}")

        # Move a spare flop's input onto a tie net that the design's own cells share
        flop = next(name for key, name in sorted(members.items())
                    if key != "tie" and level.master(name).clock_pins())
        pin = next(p for p in level.master(flop).inputs() if p not in level.master(flop).clock_pins())
        shared = sorted(net for net, connections in level.layout.nets.items()
                        if any(owner != "PIN" and not owner.startswith("spare_")
                               and level.master(owner).subclass in TIE_SUBCLASSES for owner, _ in connections)
                        and any(owner != "PIN" and not owner.startswith("spare_") and level.is_input((owner, pin_name))
                                for owner, pin_name in connections))
        if not shared:
            raise CheckError("no tie net of the design's own cells to share")
        netlist = connect(good_netlist, flop, pin, shared[0])
        keep("tie_shared", move_pin(good_def, flop, pin, shared[0]), netlist,
             f"{flop}/{pin} is on net {shared[0]}, not {tie_net}")

        # Take one member out of the group
        spare = members["3"]
        keep("member_removed", drop_components(good_def, {spare}), drop_instances(good_netlist, {spare}),
             f"group {group} is incomplete: no {spare} ({level.mix[3]})")

        # Take every spare out, as in a layout from before spares
        spares = set(level.spares)
        keep("no_groups", drop_components(good_def, spares), drop_instances(good_netlist, spares), "no spare groups")

        # Clock a spare flop from a logic cell's output
        flop = next(name for key, name in sorted(members.items())
                    if key != "tie" and level.master(name).clock_pins())
        clock = level.master(flop).clock_pins()[0]
        driver = nearest(flop, drivers)
        driver_pin = next(p for p in level.master(driver).outputs() if (driver, p) in level.layout.net_of)
        net = level.layout.net_of[(driver, driver_pin)]
        netlist = connect(good_netlist, flop, clock, written_net(good_netlist, driver, driver_pin))
        keep("clock_off_tree", move_pin(good_def, flop, clock, net), netlist,
             f"{flop}/{clock} traces to {driver} ({components[driver][0]}), not to port {args.clock_port}")

        # Give one spare another master in the netlist alone
        spare = members["0"]
        other = next(master for master in level.mix if master != components[spare][0])
        keep("netlist_differs", good_def, rename_master(good_netlist, spare, other),
             f"{spare} is {components[spare][0]} in the DEF and {other} in the netlist")

        # Cut the DEF inside its nets, and leave a netlist out
        cut = good_def.index("\nNETS ")
        cut = good_def.index(";", cut + (len(good_def) - cut) // 2)
        keep("truncated_def", good_def[:cut + 1] + "\n", good_netlist,
             f"{out / 'truncated_def.def'} has no complete NETS section", whole=True)
        keep("missing_netlist", good_def, None, f"netlist {out / 'missing_netlist.v'} is missing", whole=True)
    except (CheckError, OSError, KeyError, StopIteration, ValueError) as error:
        print(f"spares bad cases: FAIL {type(error).__name__} {error}")
        return 1

    (out / "cases").write_text("".join(f"{case}\n" for case in cases))
    print(f"spares bad cases: {len(cases)} cases in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
