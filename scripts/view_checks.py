# Views against the routed database

import argparse
import csv
import hashlib
import os
import re
import shlex
import subprocess
from pathlib import Path

from liberty_arcs import read_model

ROOT = Path(__file__).resolve().parent.parent
CORNER_LIBS = {"SS": "slow", "FF": "fast"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.compared = []
        self.not_compared = []

    def fail(self, text):
        self.failures.append(text)
        print(f"{self.name}: FAIL {text}", flush=True)

    def passed(self, text):
        self.compared.append(text)
        print(f"{self.name}: ok {text}", flush=True)

    def skip(self, text):
        self.not_compared.append(text)
        print(f"{self.name}: not compared: {text}", flush=True)


def configured_path(path, build_root):
    path = os.path.expandvars(path)
    if path.startswith("build/"):
        return Path(build_root) / path[len("build/"):]
    return ROOT / path


# Digests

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


def check_netlist(report, handoff_netlist, signoff_netlist, label="hand-off netlist"):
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
        report.fail(f"{label} differs from sign-off's {signoff_netlist}: " + "; ".join(problems))
    else:
        report.passed(f"netlist equals the one sign-off wrote from its DEF: {len(ours['instances'])} instances, "
                      f"{len(ours['assigns'])} assigns, every port and connection (digests differ only by the "
                      f"header and wire order)")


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


def check_timing(report, args, cell, corner, model_path, netlist, spef, macro_libs, work, point, tag):
    clock_slew, data_slew, load = point
    where = corner if not tag else f"{corner} at {clock_slew:g} ps, {data_slew:g} ps and {load:g} fF"
    if not Path(model_path).is_file():
        report.fail(f"no timing model at {model_path}")
        return
    try:
        pins = read_model(model_path, cell)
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
    environment = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_TOP=cell, HANDOFF_MEASURES=str(measures),
                       HANDOFF_MACRO_LIBS=" ".join(str(path) for path in macro_libs),
                       HANDOFF_NETLIST=str(Path(netlist).resolve()), HANDOFF_SPEF=str(Path(spef).resolve()),
                       HANDOFF_SDC=str(sdc), HANDOFF_DATA_SLEW=str(data_slew),
                       HANDOFF_CLOCK_SLEW=str(clock_slew), HANDOFF_LOAD=str(load))
    print(f"{report.name}: timing the routed {cell} at {where} against {model_path}", flush=True)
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


def add_timing_arguments(parser):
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


def timing_inputs_missing(args):
    missing = [path for path in [args.model_sdc] if not Path(path).is_file()]
    if not args.timer:
        missing.append("a timer command (--timer)")
    if "FLOW_HOME" not in os.environ:
        missing.append("FLOW_HOME, for the kit's Liberty")
    return missing


def compare_models(report, args, cell, model_path, netlist, spef, config, work):
    """Every corner's model at every operating point; model_path maps a corner's view name to its file"""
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
            check_timing(report, args, cell, corner, model_path(CORNER_LIBS[corner]), netlist, spef, macro_libs,
                         work, point, f"_{number + 1}" if number else "")
