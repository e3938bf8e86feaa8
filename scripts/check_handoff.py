#!/usr/bin/env python3
# Hand-off views against the signed-off database

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

from def_pins import pin_edge, read_def
from view_checks import (Report, add_timing_arguments, check_netlist, compare_models, configured_path, def_digest,
                         digest, timing_inputs_missing)

TOP = "lombok_aqm"
VIEWS = ("gds", "lef", "slow.lib", "fast.lib", "v", "spef", "func.sdc", "shift.sdc", "pins.csv")


def view_name(view):
    return f"{TOP}_{view}" if view.endswith(".lib") else f"{TOP}.{view}"


# Digests of the views against what the sign-off run read

def check_digests(report, handoff, signoff, config, record, build_root):
    sums = handoff / "SHA256SUMS"
    if not sums.is_file():
        report.fail(f"no SHA256SUMS in {handoff}")
    else:
        listed = {}
        for line in sums.read_text().splitlines():
            value, _, name = line.partition("  ")
            listed[name.strip()] = value
        for view in VIEWS:
            name = view_name(view)
            if name not in listed:
                report.fail(f"{name} is not listed in SHA256SUMS")
            elif digest(handoff / name) != listed[name]:
                report.fail(f"{name} does not match its line in SHA256SUMS")
        report.passed(f"SHA256SUMS lists {len(listed)} views and each matches its file")

    inputs = record.get("inputs", {})
    # The merged GDS of the hand-off and the DEF in the build, from which the
    # views were made, against the digests that sign-off recorded
    for key, label, path in (("gds", "merged GDS", handoff / view_name("gds")),
                             ("def", "DEF in the build, from which the views were made,", None)):
        name = config["files"].get(key)
        if name not in inputs:
            report.fail(f"the sign-off record has no digest for {key} = {name}")
            continue
        path = path or configured_path(name, build_root)
        if not path.is_file():
            report.fail(f"no {label} at {path}")
            continue
        actual = digest(path)
        if actual != inputs[name]:
            report.fail(f"{label} {actual[:12]} differs from the {name} that sign-off read, {inputs[name][:12]}")
        else:
            report.passed(f"{label} has the digest that sign-off recorded for {name} ({actual[:12]})")

    # Sign-off's own export of the DEF that it read, which the pin check
    # below reads, against the build's DEF
    kept = signoff / "layout" / "final.def"
    built = configured_path(config["files"].get("def", ""), build_root)
    if not kept.is_file() or not built.is_file():
        report.fail(f"can't compare the DEF kept by the sign-off run, {kept}, with {built}: a file is missing")
    elif digest(kept) == digest(built):
        report.passed(f"the DEF kept by the sign-off run equals {built}")
    elif def_digest(kept) == def_digest(built):
        report.passed(f"the DEF kept by the sign-off run equals {built} but for comment lines "
                      f"and the order of group members")
    else:
        report.fail(f"the DEF kept by the sign-off run differs from {built} beyond comment lines "
                    f"and the order of group members")


# Abstract and pin table against the routed DEF's pins

def read_lef(path, macro):
    text = Path(path).read_text()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if block is None:
        raise ValueError(f"{path} has no macro {macro}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", block.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\S+)\s*;", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def check_pins(report, lef_path, csv_path, design):
    units = design["units"]
    try:
        size, lef_pins = read_lef(lef_path, TOP)
    except (OSError, ValueError) as error:
        report.fail(f"abstract: {error}")
        return
    die = design["die"]
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if size is None or any(abs(a - b) > 0.5 / units for a, b in zip(size, die_size)):
        report.fail(f"abstract's size {size} differs from the DEF's die {die_size}")
    else:
        report.passed(f"abstract's size {size[0]} x {size[1]} um equals the DEF's die")

    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name in lef_pins if name not in signals)
    problems = []
    for name in sorted(set(design["pins"]) | set(signals)):
        if name not in signals:
            problems.append(f"{name} is in the DEF and not in the abstract")
            continue
        if name not in design["pins"]:
            problems.append(f"{name} is in the abstract and not in the DEF")
            continue
        expected = sorted((layer, tuple(value - origin for value, origin in zip(box, (die[0], die[1], die[0], die[1]))))
                          for layer, box in design["pins"][name]["absolute"])
        actual = sorted((layer, tuple(round(value * units) for value in box)) for layer, box in signals[name]["shapes"])
        if expected != actual:
            problems.append(f"{name} has {actual} in the abstract and {expected} in the DEF (DEF units)")
    if problems:
        for problem in problems[:10]:
            report.fail(f"abstract pin {problem}")
        if len(problems) > 10:
            report.fail(f"abstract: {len(problems) - 10} more pin differences")
    else:
        shapes = sum(len(pin["shapes"]) for pin in signals.values())
        report.passed(f"abstract's {len(signals)} signal pins equal the DEF's by layer and shape, {shapes} shapes")
    if sorted(design["supplies"]) != supplies:
        report.fail(f"abstract's supply pins {supplies} differ from the DEF's {sorted(design['supplies'])}")
    else:
        report.skip(f"supply pins {', '.join(supplies)} by name only, since the abstract's straps are "
                    f"the grid's and the DEF lists the nets")

    # Rebuild the pin table from the DEF and compare it row by row
    expected_rows = []
    for name, pin in sorted(design["pins"].items()):
        for layer, (x1, y1, x2, y2) in pin["absolute"]:
            expected_rows.append([name, pin_edge(pin, die), layer, f"{x1 / units:.3f}", f"{y1 / units:.3f}",
                                  f"{(x2 - x1) / units:.3f}", f"{(y2 - y1) / units:.3f}"])
    if not Path(csv_path).is_file():
        report.fail(f"no pin table at {csv_path}")
        return
    with open(csv_path, newline="") as handle:
        rows = list(csv.reader(handle))[1:]
    if rows != expected_rows:
        report.fail(f"pin table {csv_path} differs from the DEF's pins")
    else:
        report.passed(f"pin table's {len(rows)} rows equal the DEF's pins")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the signed-off database")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="the top's sign-off output folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--build-root", required=True, help="folder that the configuration's build/ paths name")
    add_timing_arguments(parser)
    args = parser.parse_args()

    report = Report("check-handoff")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    handoff = Path(args.handoff)
    signoff = Path(args.signoff)
    print(f"check-handoff: views in {handoff}, sign-off run in {signoff}, configuration {args.config}", flush=True)

    # Gather every input first, so that a gap shows at once
    missing = [str(path) for path in [handoff / view_name(view) for view in VIEWS] +
               [signoff / "report.json", signoff / "layout" / "final.def", signoff / "layout" / "final.v",
                Path(args.config)] if not path.is_file()]
    if not args.no_timing:
        missing += timing_inputs_missing(args)
    if missing:
        for path in missing:
            report.fail(f"missing {path}")
        print(f"check-handoff: FAIL could not run, {len(missing)} inputs missing")
        return 1

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    record = json.loads((signoff / "report.json").read_text())
    if record.get("verdict") != "PASS":
        report.fail(f"the sign-off run in {signoff} reads {record.get('verdict')}, not PASS")
    else:
        report.passed(f"the sign-off run in {signoff} reads PASS")

    check_digests(report, handoff, signoff, config, record, args.build_root)
    name = config["files"].get("gds")
    path = configured_path(name, args.build_root)
    if path.is_file() and digest(path) != record.get("inputs", {}).get(name):
        report.skip(f"{name} has changed since the sign-off run, and the hand-off GDS is checked against "
                    f"the run's record, not the new file")
    check_netlist(report, handoff / view_name("v"), signoff / "layout" / "final.v")
    try:
        design = read_def(signoff / "layout" / "final.def")
    except (OSError, ValueError, IndexError) as error:
        report.fail(f"can't read the sign-off DEF: {error}")
        design = None
    if design:
        check_pins(report, handoff / view_name("lef"), handoff / view_name("pins.csv"), design)

    report.skip("the hand-off parasitics by digest, since sign-off extracts its own; the timing below reads them")
    report.skip("the mode constraints, which are resolved from the committed ones at hand-off")
    if args.no_timing:
        report.skip("the timing models (--no-timing)")
    else:
        compare_models(report, args, TOP, lambda view: handoff / view_name(f"{view}.lib"),
                       signoff / "layout" / "final.v", handoff / view_name("spef"), config, work)

    print(f"check-handoff: {len(report.compared)} compared, {len(report.not_compared)} not compared, "
          f"{len(report.failures)} failed")
    if report.failures:
        print(f"check-handoff: FAIL {len(report.failures)} differences between the views and the signed-off database")
        return 1
    print("check-handoff: PASS every compared view belongs to the signed-off database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
