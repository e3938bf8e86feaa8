#!/usr/bin/env python3
"""Compare the routed tops of the base and narrower outline revisions."""

import argparse
import hashlib
import os
import sys

from def_pins import pin_edge, read_def

# The narrower outline is 88% of the base width, and north and south pins
# stay within 88% of the narrower width
NARROW_FRACTION = 0.88
BANK = "aqm_bank"

failures = []


def report(rule, passed, detail):
    print(f"compare_revisions: {'PASS' if passed else 'FAIL'} {rule}: {detail}")
    if not passed:
        failures.append(rule)


def check_outline(base, narrow):
    base_width = base["die"][2] - base["die"][0]
    narrow_width = narrow["die"][2] - narrow["die"][0]
    expected = round(NARROW_FRACTION * base_width)
    same_height = (base["die"][1], base["die"][3]) == (narrow["die"][1], narrow["die"][3])
    passed = (base["units"] == narrow["units"] and abs(narrow_width - expected) <= 1
              and base["die"][0] == narrow["die"][0] and same_height)
    units = base["units"]
    report("narrower outline", passed,
           f"base {base_width / units:.3f} um, narrower {narrow_width / units:.3f} um "
           f"(88% is {expected / units:.3f}), heights {(base['die'][3] - base['die'][1]) / units:.3f} and "
           f"{(narrow['die'][3] - narrow['die'][1]) / units:.3f} um")


def check_pins(base, narrow):
    units = base["units"]
    base_names = set(base["pins"])
    narrow_names = set(narrow["pins"])
    only_base = sorted(base_names - narrow_names)
    only_narrow = sorted(narrow_names - base_names)
    report("same signal pins", not only_base and not only_narrow,
           f"{len(base_names)} in base, {len(narrow_names)} in narrower; only in base {only_base[:5]}, "
           f"only in narrower {only_narrow[:5]}")

    # Every west, north and south pin keeps its name, layer, shape and place
    compared = {"west": 0, "north": 0, "south": 0}
    moved = []
    for name in sorted(base_names & narrow_names):
        edge = pin_edge(base["pins"][name], base["die"])
        if edge not in compared:
            continue
        compared[edge] += 1
        if base["pins"][name]["absolute"] != narrow["pins"][name]["absolute"] \
                or pin_edge(narrow["pins"][name], narrow["die"]) != edge:
            moved.append(name)
    counts = ", ".join(f"{count} {edge}" for edge, count in compared.items())
    report("west, north and south pins identical", not moved and sum(compared.values()) > 0,
           f"{counts} compared by layer, shape and position; {len(moved)} differ {moved[:5]}")

    # Every signal pin lies on the west, north or south edge
    for label, design in (("base", base), ("narrower", narrow)):
        stray = [name for name, pin in sorted(design["pins"].items())
                 if pin_edge(pin, design["die"]) not in compared]
        report(f"no signal pin off the west, north and south edges ({label})", not stray,
               f"{len(stray)} on the east edge, a corner or inside {stray[:5]}")

    # North and south pins stay within 88% of the narrower width
    limit = round(NARROW_FRACTION * (narrow["die"][2] - narrow["die"][0]))
    for label, design in (("base", base), ("narrower", narrow)):
        north_south = [(name, max(box[2] for _, box in pin["absolute"]))
                       for name, pin in design["pins"].items()
                       if pin_edge(pin, design["die"]) in ("north", "south")]
        beyond = sorted(name for name, x in north_south if x > limit)
        furthest = max((x for _, x in north_south), default=0)
        report(f"north and south pins within {limit / units:.3f} um ({label})", not beyond,
               f"{len(north_south)} pins, furthest east end {furthest / units:.3f} um, {len(beyond)} beyond {beyond[:5]}")


def check_partitions(base, narrow):
    units = base["units"]
    names = sorted(set(base["partitions"]) | set(narrow["partitions"]))
    differ = [name for name in names if base["partitions"].get(name) != narrow["partitions"].get(name)]
    unplaced = [name for name in names if (base["partitions"].get(name) or (None, None))[1] is None]
    places = "; ".join(f"{name} {place[0]} {place[2][0] / units:.3f} {place[2][1] / units:.3f} {place[3]}"
                       for name, place in sorted(base["partitions"].items()) if place[2])
    report("partition placements identical", bool(names) and not differ and not unplaced,
           f"{len(names)} partitions ({places}); {len(differ)} differ {differ}, {len(unplaced)} unplaced {unplaced}")


def merged_files(log_path):
    """GDS files that the merge log lists"""
    if not os.path.isfile(log_path):
        raise FileNotFoundError(f"{log_path} does not exist")
    paths = []
    with open(log_path) as handle:
        for line in handle:
            word = line.strip()
            if word.endswith(".gds") and os.sep in word and " " not in word:
                paths.append(word)
    return paths


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cell_differences(db, cell_a, cell_b):
    """Cells under two tops whose drawn area, labels or instances differ"""
    # Compare shapes as merged areas and labels as sets, because the top's
    # merge adds a standard cell's shapes once for every GDS that defines
    # the cell, so the same area is drawn up to three times over.
    layout_a, layout_b = cell_a.layout(), cell_b.layout()
    names_a = {layout_a.cell(index).name for index in cell_a.called_cells()} | {cell_a.name}
    names_b = {layout_b.cell(index).name for index in cell_b.called_cells()} | {cell_b.name}
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        return len(names_a | names_b), sorted(names_a | names_b)
    differ = sorted(names_a ^ names_b)
    layers = {}
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = info
    for name in sorted(names_a & names_b):
        one = cell_a if name == cell_a.name else layout_a.cell(name)
        other = cell_b if name == cell_b.name else layout_b.cell(name)
        instances = [sorted((inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
                            for inst in cell.each_inst()) for cell in (one, other)]
        if instances[0] != instances[1]:
            differ.append(name)
            continue
        for info in layers.values():
            shapes = []
            for layout, cell in ((layout_a, one), (layout_b, other)):
                index = layout.find_layer(info)
                shapes.append(cell.shapes(index) if index is not None else None)
            regions = [db.Region(item) if item is not None else db.Region() for item in shapes]
            texts = [{str(shape.text) for shape in item.each() if shape.is_text()} if item is not None else set()
                     for item in shapes]
            if not (regions[0] ^ regions[1]).is_empty() or texts[0] != texts[1]:
                differ.append(name)
                break
    return len(names_a | names_b), differ


def check_bank_gds(db, logs, merged):
    # Find the bank GDS among the files that each merge read
    found = {}
    for label, log_path in logs:
        banks = []
        for path in merged_files(log_path):
            if not os.path.isfile(path):
                raise FileNotFoundError(f"{path}, read by the merge of {log_path}, does not exist")
            layout = db.Layout()
            layout.read(path)
            if [cell.name for cell in layout.top_cells()] == [BANK]:
                banks.append(path)
        found[label] = banks
    single = all(len(paths) == 1 for paths in found.values())
    hashes = {label: sha256(paths[0]) for label, paths in found.items() if len(paths) == 1}
    report("bank GDS read by both merges has one hash", single and len(set(hashes.values())) == 1,
           "; ".join(f"{label} {found[label]} {hashes.get(label, 'none')[:16]}" for label, _ in logs))

    # Compare the bank cell inside both merged tops, and with the bank's own GDS
    cells = {}
    placements = {}
    for label, path in merged:
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(BANK)
        cells[label] = (layout, cell)
        placements[label] = sorted(str(inst.trans) for top in layout.top_cells()
                                   for inst in top.each_inst() if inst.cell.name == BANK)
    if not all(cell for _, cell in cells.values()):
        report("bank cell identical in both merged GDS", False,
               f"no {BANK} cell in {[label for label, (_, cell) in cells.items() if not cell]}")
        return
    (base_layout, base_cell), (_, narrow_cell) = cells["base"], cells["narrower"]
    count, differ = cell_differences(db, base_cell, narrow_cell)
    report("bank cell identical in both merged GDS", not differ,
           f"{BANK} {base_cell.bbox()} in base, {narrow_cell.bbox()} in narrower at {base_layout.dbu} um a unit, "
           f"{count} cells compared by area, labels and instances, {len(differ)} differ {differ[:5]}")
    if single:
        own = db.Layout()
        own.read(found["base"][0])
        count, differ = cell_differences(db, base_cell, own.top_cells()[0])
        report("bank cell in the merged GDS equals the bank's own GDS", not differ,
               f"{found['base'][0]}, {count} cells compared, {len(differ)} differ {differ[:5]}")
    report("bank instances at the same places in both merged GDS",
           len(placements["base"]) > 0 and placements["base"] == placements["narrower"],
           f"base {placements['base']}, narrower {placements['narrower']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--narrow-def", required=True)
    parser.add_argument("--base-gds", required=True, help="merged GDS of the base top")
    parser.add_argument("--narrow-gds", required=True, help="merged GDS of the narrower top")
    parser.add_argument("--base-merge-log", required=True, help="log of the base top's GDS merge")
    parser.add_argument("--narrow-merge-log", required=True, help="log of the narrower top's GDS merge")
    args = parser.parse_args()

    print(f"compare_revisions: base {args.base_def}")
    print(f"compare_revisions: narrower {args.narrow_def}")
    try:
        base = read_def(args.base_def)
        narrow = read_def(args.narrow_def)
    except (OSError, ValueError, IndexError) as error:
        report("read both DEFs", False, str(error))
        base = narrow = None
    if base and narrow:
        print(f"compare_revisions: {len(base['pins'])} and {len(narrow['pins'])} signal pins, "
              f"supplies {sorted(base['supplies'])} left out as they span the block")
        check_outline(base, narrow)
        check_pins(base, narrow)
        check_partitions(base, narrow)

    try:
        import klayout.db as db
    except ImportError as error:
        report("bank GDS", False, f"the klayout module does not load ({error}); run with $PYTHON_EXE")
        db = None
    if db:
        for path in (args.base_gds, args.narrow_gds):
            if not os.path.isfile(path):
                report("bank GDS", False, f"{path} does not exist")
                db = None
    if db:
        try:
            check_bank_gds(db, [("base", args.base_merge_log), ("narrower", args.narrow_merge_log)],
                           [("base", args.base_gds), ("narrower", args.narrow_gds)])
        except Exception as error:  # a comparison that can't run is a miss
            report("bank GDS", False, f"{type(error).__name__}: {error}")

    if failures:
        print(f"compare_revisions: FAIL, {len(failures)} rule(s) missed")
        sys.exit(1)
    print("compare_revisions: PASS, both revisions keep their pins, placements and bank layout")


if __name__ == "__main__":
    main()
