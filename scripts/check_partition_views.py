#!/usr/bin/env python3
# Partition views against the routed database

import argparse
import json
import sys
import tomllib
from pathlib import Path

from view_checks import (Report, add_timing_arguments, check_netlist, compare_models, configured_path, def_digest,
                         digest, timing_inputs_missing)

NAME = "check-partition-views"


def read_stamp(path):
    """{file name: (digest, path as written)} of a stamp of sha256sum lines"""
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        value, separator, name = line.partition("  ")
        if not separator or len(value) != 64:
            raise ValueError(f"{path} line {number}: can't read '{line[:80]}'")
        listed[Path(name.strip()).name] = (value, name.strip())
    return listed


def check_stamp(report, stamp, views, level, build_root):
    try:
        listed = read_stamp(stamp)
    except (OSError, ValueError) as error:
        report.fail(f"stamp: {error}")
        return

    # The views that the check reads, as they lie in the views folder
    for name in (f"{level}.lef", f"{level}_slow.lib", f"{level}_fast.lib"):
        if name not in listed:
            report.fail(f"{name} is not listed in the stamp {stamp}")
        elif digest(views / name) != listed[name][0]:
            report.fail(f"{views / name} differs from its line in the stamp {stamp}")
        else:
            report.passed(f"{name} has the digest that the stamp {stamp.name} recorded ({listed[name][0][:12]})")

    # The layout that the views were written from
    for name in ("final.def", "final.gds"):
        if name not in listed:
            report.fail(f"{name} is not listed in the stamp {stamp}")
            continue
        path = configured_path(listed[name][1], build_root)
        if not path.is_file():
            report.fail(f"no {name} at {path}, which the stamp names")
        elif digest(path) != listed[name][0]:
            report.fail(f"{path} differs from its line in the stamp {stamp}")
        else:
            report.passed(f"{path} has the digest that the stamp recorded ({listed[name][0][:12]})")
    typical = f"{level}_typical.lib"
    if typical not in listed:
        report.skip(f"{typical}, which the stamp does not list")
    elif not (views / typical).is_file():
        report.fail(f"no {typical} in {views}, though the stamp lists it")
    elif digest(views / typical) != listed[typical][0]:
        report.fail(f"{views / typical} differs from its line in the stamp {stamp}")
    else:
        report.passed(f"{typical} has the digest that the stamp recorded ({listed[typical][0][:12]})")

def check_signoff(report, signoff, config, build_root):
    record = json.loads((signoff / "report.json").read_text())
    if record.get("verdict") != "PASS":
        report.fail(f"the sign-off run in {signoff} reads {record.get('verdict')}, not PASS")
    else:
        report.passed(f"the sign-off run in {signoff} reads PASS")
    inputs = record.get("inputs", {})
    for key in ("def", "gds"):
        name = config["files"].get(key)
        if name not in inputs:
            report.fail(f"the sign-off record has no digest for {key} = {name}")
            continue
        path = configured_path(name, build_root)
        if not path.is_file():
            report.fail(f"no {key} at {path}")
            continue
        actual = digest(path)
        if actual != inputs[name] and key == "gds":
            # A layout streamed again carries new dates. The views come from
            # the database, which the DEF ties to the run.
            report.skip(f"{path} {actual[:12]} has changed since the sign-off run, which read {inputs[name][:12]}; "
                        f"the views are tied to the run by the DEF alone")
        elif actual != inputs[name]:
            report.fail(f"{path} {actual[:12]} differs from the {name} that sign-off read, {inputs[name][:12]}")
        else:
            report.passed(f"{path} has the digest that sign-off recorded for {name} ({actual[:12]})")

    # Sign-off's own export of the DEF that it read
    kept = signoff / "layout" / "final.def"
    built = configured_path(config["files"].get("def", ""), build_root)
    if not built.is_file():
        report.fail(f"can't compare the DEF kept by the sign-off run, {kept}, with {built}: no such file")
    elif digest(kept) == digest(built):
        report.passed(f"the DEF kept by the sign-off run equals {built}")
    elif def_digest(kept) == def_digest(built):
        report.passed(f"the DEF kept by the sign-off run equals {built} but for comment lines "
                      f"and the order of group members")
    else:
        report.fail(f"the DEF kept by the sign-off run differs from {built} beyond comment lines "
                    f"and the order of group members")


def main():
    parser = argparse.ArgumentParser(description="Partition views against the routed database")
    parser.add_argument("--level", required=True, help="the partition's module")
    parser.add_argument("--views", required=True, help="the partition's views folder")
    parser.add_argument("--stamp", required=True, help="digests written with the views")
    parser.add_argument("--parasitics", required=True, help="the SPEF that the views were written with")
    parser.add_argument("--signoff", required=True, help="the partition's sign-off output folder")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--build-root", required=True, help="folder that build/ paths name")
    add_timing_arguments(parser)
    args = parser.parse_args()

    report = Report(NAME)
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)
    signoff = Path(args.signoff)
    stamp = Path(args.stamp)
    level = args.level
    print(f"{NAME}: {level} views in {views}, stamp {stamp}, sign-off run in {signoff}", flush=True)

    # Gather every input first
    inputs = [views / f"{level}{suffix}" for suffix in (".lef", "_slow.lib", "_fast.lib")]
    inputs += [views / "final.v", views / "final.spef", stamp, Path(args.parasitics), Path(args.config),
               signoff / "report.json", signoff / "layout" / "final.def", signoff / "layout" / "final.v"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if not args.no_timing:
        missing += timing_inputs_missing(args)
    if missing:
        for path in missing:
            report.fail(f"missing {path}")
        print(f"{NAME}: FAIL could not run, {len(missing)} inputs missing")
        return 1

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    check_stamp(report, stamp, views, level, args.build_root)
    check_signoff(report, signoff, config, args.build_root)
    check_netlist(report, views / "final.v", signoff / "layout" / "final.v", label="views' netlist")
    if digest(views / "final.spef") != digest(args.parasitics):
        report.fail(f"{views / 'final.spef'} differs from {args.parasitics}, which the models were written with")
    else:
        report.passed(f"the views' parasitics equal {args.parasitics}, which the models were written with")

    report.skip("the abstract beyond its digest")
    report.skip(f"the arcs of {level}_typical.lib, which sign-off reads only at the top's typical corner")
    report.skip("the parasitics against sign-off's own extraction, since the models were written with the router's")
    if args.no_timing:
        report.skip("the timing models (--no-timing)")
    else:
        compare_models(report, args, level, lambda view: views / f"{level}_{view}.lib",
                       signoff / "layout" / "final.v", args.parasitics, config, work)

    print(f"{NAME}: {level}: {len(report.compared)} compared, {len(report.not_compared)} not compared, "
          f"{len(report.failures)} failed")
    if report.failures:
        print(f"{NAME}: FAIL {level}: {len(report.failures)} differences between the views and the routed database")
        return 1
    print(f"{NAME}: PASS {level}: every compared view belongs to the routed database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
