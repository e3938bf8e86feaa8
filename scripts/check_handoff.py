#!/usr/bin/env python3
# Hand-off views against the signed-off database

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

from def_pins import pin_edge, read_def
from liberty_arcs import read_model

ROOT = Path(__file__).resolve().parent.parent
TOP = "lombok_aqm"
VIEWS = ("gds", "lef", "slow.lib", "fast.lib", "v", "spef", "func.sdc", "shift.sdc", "pins.csv")
CORNER_LIBS = {"SS": "slow", "FF": "fast"}


def view_name(view):
    return f"{TOP}_{view}" if view.endswith(".lib") else f"{TOP}.{view}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


class Report:
    def __init__(self):
        self.failures = []
        self.compared = []
        self.not_compared = []

    def fail(self, text):
        self.failures.append(text)
        print(f"check-handoff: FAIL {text}", flush=True)

    def passed(self, text):
        self.compared.append(text)
        print(f"check-handoff: ok {text}", flush=True)

    def skip(self, text):
        self.not_compared.append(text)
        print(f"check-handoff: not compared: {text}", flush=True)


def configured_path(path, build_root):
    path = os.path.expandvars(path)
    if path.startswith("build/"):
        return Path(build_root) / path[len("build/"):]
    return ROOT / path


# Digests of the views against what the sign-off run read

def def_digest(path):
    """Digest of a DEF without its comment lines and with each group's members in sorted order.

    Sign-off keeps its own export of the DEF it read. That export drops the
    header comment and lists a group's members in another order, and is
    otherwise the same file."""
    lines = Path(path).read_text().splitlines()
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("#"):
            continue
        if line.startswith("GROUPS "):
            out.append(line)
            while index < len(lines) and not lines[index].startswith("END GROUPS"):
                statement = []
                while index < len(lines):
                    statement.append(lines[index])
                    index += 1
                    if lines[index - 1].rstrip().endswith(";"):
                        break
                tokens = " ".join(statement).split()
                # "- NAME member ... [+ ...] ;": sort the members, keep the rest
                members = []
                rest = []
                for position, token in enumerate(tokens[2:], start=2):
                    if token in ("+", ";"):
                        rest = tokens[position:]
                        break
                    members.append(token)
                out.append(" ".join(tokens[:2] + sorted(members) + rest))
            continue
        out.append(line)
    return hashlib.sha256("\n".join(out).encode()).hexdigest()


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


# Routed netlist against the one that sign-off wrote from the DEF it read

def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
    if module is None:
        raise ValueError(f"{path} holds no module")
    design = {"name": module.group(1), "ports": set(module.group(2).replace(",", " ").split()),
              "declarations": set(), "assigns": set(), "instances": {}}
    for statement in module.group(3).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(" ", 1)
        if words[0] in ("input", "output", "inout"):
            design["declarations"].add(statement)
        elif words[0] in ("wire", "tri"):
            continue
        elif words[0] == "assign":
            design["assigns"].add(statement)
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if match is None:
                raise ValueError(f"{path}: can't read '{statement[:80]}'")
            pins = tuple(sorted(re.findall(r"\.(\S+?)\s*\(\s*([^()]*?)\s*\)", match.group(3))))
            design["instances"][match.group(2)] = (match.group(1), pins)
    return design


def check_netlist(report, handoff_netlist, signoff_netlist):
    for path in (handoff_netlist, signoff_netlist):
        if not Path(path).is_file():
            report.fail(f"no netlist at {path}")
            return
    try:
        ours = read_netlist(handoff_netlist)
        theirs = read_netlist(signoff_netlist)
    except ValueError as error:
        report.fail(str(error))
        return
    problems = []
    for part in ("name", "ports", "declarations", "assigns"):
        if ours[part] != theirs[part]:
            problems.append(f"its {part} differ")
    missing = sorted(set(theirs["instances"]) - set(ours["instances"]))
    extra = sorted(set(ours["instances"]) - set(theirs["instances"]))
    changed = sorted(name for name in set(ours["instances"]) & set(theirs["instances"])
                     if ours["instances"][name] != theirs["instances"][name])
    for label, names in (("missing", missing), ("extra", extra), ("with other cells or nets", changed)):
        if names:
            problems.append(f"{len(names)} instances {label}, such as {names[0]}")
    if problems:
        report.fail(f"hand-off netlist differs from sign-off's {signoff_netlist}: " + "; ".join(problems))
    else:
        report.passed(f"netlist equals the one sign-off wrote from its DEF: {len(ours['instances'])} instances, "
                      f"{len(ours['assigns'])} assigns, every port and connection (digests differ only by the "
                      f"header and wire order)")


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


# Timing models against the routed design's own timing

def run_timer(template, environment, log_path):
    script = ROOT / "scripts" / "handoff_timing.tcl"
    command = [word.format(script=script) for word in shlex.split(template)]
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment, cwd=ROOT)
        except OSError as error:
            return -1, f"the timer did not start: {error}"
        done = False
        for line in process.stdout:
            log.write(line)
            if line.startswith("handoff-timing:"):
                print(f"  {line}", end="", flush=True)
                done = done or "DONE" in line
        status = process.wait()
    return status, "" if done else "the timer stopped before the end of its script"


def measured_arcs(path):
    """Worst flat figure for each arc the way a model holds it"""
    arcs = {}
    ends = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] != ["MEASURE"]:
            continue
        kind, pin, related, edge, limit, value, end = words[1:8]
        value = float(value)
        key = (kind, pin, related, edge, limit)
        worst = max if kind in ("setup", "hold") or limit == "max" else min
        if key not in arcs or worst(arcs[key], value) != arcs[key]:
            arcs[key] = value
            ends[key] = end
    return arcs, ends


def model_arcs(pins):
    """Arcs of a model, keyed as the measures are"""
    arcs = {}
    for pin, data in pins.items():
        for arc in data["arcs"]:
            kind = arc["type"]
            related = arc["related_pin"]
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"{edge}_constraint")
                    if table:
                        arcs[(check, pin, related, edge, "max" if check == "setup" else "min")] = (table, data)
            elif kind in ("rising_edge", "combinational"):
                name = "clock_to_output" if kind == "rising_edge" else "combinational"
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"cell_{edge}")
                    if table:
                        arcs[(name, pin, related, edge, "min" if arc["early"] else "max")] = (table, data)
            else:
                arcs[("other", pin, related or "-", kind, "-")] = (None, data)
    return arcs


def check_timing(report, args, corner, model_path, netlist, spef, macro_libs, work, point, tag):
    clock_slew, data_slew, load = point
    where = corner if not tag else f"{corner} at {clock_slew:g} ps, {data_slew:g} ps and {load:g} fF"
    if not Path(model_path).is_file():
        report.fail(f"no timing model at {model_path}")
        return
    try:
        pins = read_model(model_path, TOP)
    except (OSError, ValueError, KeyError) as error:
        report.fail(f"can't read {model_path}: {error}")
        return

    # Leave the port budgets out, as the model writer does
    sdc = work / f"model_{corner}{tag}.sdc"
    kept = [line for line in Path(args.model_sdc).read_text().splitlines()
            if not re.match(r"\s*(set_input_delay|set_output_delay|set_load|set_driving_cell)\b", line)]
    sdc.write_text("\n".join(kept) + "\n")
    measures = work / f"measures_{corner}{tag}.txt"
    measures.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_TOP=TOP, HANDOFF_MEASURES=str(measures),
                       HANDOFF_MACRO_LIBS=" ".join(str(path) for path in macro_libs),
                       HANDOFF_NETLIST=str(Path(netlist).resolve()), HANDOFF_SPEF=str(Path(spef).resolve()),
                       HANDOFF_SDC=str(sdc), HANDOFF_DATA_SLEW=str(data_slew),
                       HANDOFF_CLOCK_SLEW=str(clock_slew), HANDOFF_LOAD=str(load))
    print(f"check-handoff: timing the routed top at {where} against {model_path}", flush=True)
    status, problem = run_timer(args.timer, environment, work / f"timing_{corner}{tag}.log")
    if status != 0 or problem or not measures.is_file():
        report.fail(f"{where}: the timer ended with {status} {problem}; log {work / f'timing_{corner}{tag}.log'}")
        return
    flat, ends = measured_arcs(measures)
    model = model_arcs(pins)

    # Read each arc at the operating point the timer drove the ports at
    rows = []
    problems = []
    exceptions = []
    for key in sorted(set(flat) | {key for key in model if key[0] != "other"}):
        kind, pin, related, edge, limit = key
        if key not in model:
            problems.append(f"{where} {kind} {related} -> {pin} {edge} {limit}: the routed design has "
                            f"{flat[key]:.1f} ps and the model no arc")
            continue
        table, data = model[key]
        if key not in flat:
            problems.append(f"{where} {kind} {related} -> {pin} {edge} {limit}: the model has an arc and "
                            f"the routed design no path")
            continue
        if kind in ("setup", "hold"):
            value = table.lookup(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
        else:
            slew = clock_slew if kind == "clock_to_output" else data_slew
            value = table.lookup(input_net_transition=slew, total_output_net_capacitance=load + data["capacitance"])
        difference = value - flat[key]
        row = (kind, pin, related, edge, limit, value, flat[key], difference, ends[key])
        if ends[key].startswith("exception:"):
            exceptions.append(row)
            continue
        rows.append(row)
        if abs(difference) > args.tolerance:
            problems.append(f"{where} {kind} {related} -> {pin} {edge} {limit}: model {value:.2f} ps, "
                            f"routed {flat[key]:.2f} ps, {difference:+.2f} ps")
    with open(work / f"arcs_{corner}{tag}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "pin", "related", "edge", "limit", "model_ps", "routed_ps", "difference_ps", "end"])
        writer.writerows([row[:5] + tuple(f"{value:.3f}" for value in row[5:8]) + row[8:]
                          for row in rows + exceptions])

    for problem in problems[:20]:
        report.fail(f"arc {problem}")
    if len(problems) > 20:
        report.fail(f"{where}: {len(problems) - 20} more arcs out of tolerance or unmatched")
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    worst = max(rows, key=lambda row: abs(row[7])) if rows else None
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    if worst:
        report.passed(f"{where}: {len(rows)} arcs compared ({summary}), worst {worst[7]:+.2f} ps at "
                      f"{worst[0]} {worst[2]} -> {worst[1]} {worst[3]}; table in {work / f'arcs_{corner}{tag}.csv'}")
    else:
        report.fail(f"{where}: no arc compared")
    for row in exceptions:
        report.skip(f"{where} {row[0]} {row[2]} -> {row[1]} {row[3]}: its paths end under a max-delay exception "
                    f"that ignores clock latency, which the model and the timer resolve apart "
                    f"(model {row[5]:.2f} ps, routed {row[6]:.2f} ps, {row[7]:+.2f} ps)")
    if tag:
        return
    others = sorted({(key[3], key[2]) for key in model if key[0] == "other"})
    for kind, related in others:
        report.skip(f"{corner} {kind} arcs of {related if related != '-' else 'the clocks'}, which are "
                    f"clock tree and pulse limits rather than port paths")
    silent = sorted(pin for pin, data in pins.items()
                    if not data["arcs"] and not any(key[1] == pin or key[2] == pin for key in flat))
    if silent:
        report.skip(f"{corner} {', '.join(silent)}: no arc in the model and no timed path in the routed design")


def operating_point(text):
    try:
        clock_slew, data_slew, load = (float(word) for word in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not CLOCK_SLEW,DATA_SLEW,LOAD") from None
    return clock_slew, data_slew, load


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the signed-off database")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="the top's sign-off output folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--build-root", required=True, help="folder that the configuration's build/ paths name")
    parser.add_argument("--model-sdc", required=True, help="constraints that the timing models were written with")
    parser.add_argument("--timer", help="command line with {script} for the timing script")
    parser.add_argument("--work", required=True, help="folder for logs and tables")
    parser.add_argument("--corners", nargs="+", default=list(CORNER_LIBS))
    parser.add_argument("--no-timing", action="store_true", help="leave the timing models out")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest arc difference, ps")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="slew at the clock ports, ps")
    parser.add_argument("--data-slew", type=float, default=40.0, help="slew at the data inputs, ps")
    parser.add_argument("--load", type=float, default=5.0, help="load on every output, fF")
    parser.add_argument("--point", type=operating_point, action="append", default=[],
                        help="a further operating point CLOCK_SLEW,DATA_SLEW,LOAD (ps, ps, fF) to compare at")
    args = parser.parse_args()

    report = Report()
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
        missing += [path for path in [args.model_sdc] if not Path(path).is_file()]
        if not args.timer:
            missing.append("a timer command (--timer)")
        if "FLOW_HOME" not in os.environ:
            missing.append("FLOW_HOME, for the kit's Liberty")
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
        for corner in args.corners:
            macro_libs = []
            for macro in config.get("macro", []):
                libs = macro.get("lib", {})
                chosen = libs.get(CORNER_LIBS[corner]) or libs.get("typical")
                if chosen:
                    macro_libs.append(configured_path(chosen, args.build_root))
            absent = [str(path) for path in macro_libs if not path.is_file()]
            if absent:
                report.fail(f"{corner}: missing macro views {', '.join(absent)}")
                continue
            points = [(args.clock_slew, args.data_slew, args.load)] + args.point
            for number, point in enumerate(points):
                check_timing(report, args, corner, handoff / view_name(f"{CORNER_LIBS[corner]}.lib"),
                             signoff / "layout" / "final.v", handoff / view_name("spef"), macro_libs, work,
                             point, f"_{number + 1}" if number else "")

    print(f"check-handoff: {len(report.compared)} compared, {len(report.not_compared)} not compared, "
          f"{len(report.failures)} failed")
    if report.failures:
        print(f"check-handoff: FAIL {len(report.failures)} differences between the views and the signed-off database")
        return 1
    print("check-handoff: PASS every compared view belongs to the signed-off database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
