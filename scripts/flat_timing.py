#!/usr/bin/env python3
# Flat timing across the hierarchy in every mode and corner

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "lombok_aqm"
PARTITIONS = ("aqm_bank", "aqm_decision")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
UNTIMED_NS = 1.0e6


def parse_pairs(entries, what):
    pairs = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if not path:
            raise ValueError(f"--{what} wants LEVEL=PATH, not {entry}")
        pairs[level] = path
    return pairs


def run_timer(template, script, environment, log_path):
    command = [word.format(script=script) for word in shlex.split(template)]
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment, cwd=ROOT)
        except OSError as error:
            return -1, [f"the timer did not start: {error}"]
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("flat-timing:") and "RESULT" not in line:
                print(f"  {line}", end="", flush=True)
        status = process.wait()
    return status, lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy in every mode and corner")
    parser.add_argument("--timer", required=True, help="command line with {script} for the timing script")
    parser.add_argument("--work", required=True, help="folder for logs and reports")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH, once for each level")
    parser.add_argument("--spef", action="append", default=[],
                        help="LEVEL=PATH with {corner} for the corner's name, once for each level")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time netlists without wires and with ideal clocks, which is no sign-off figure")
    parser.add_argument("--sdc", action="append", default=[],
                        help="MODE=PATH, the top's constraints of a mode as resolved on its final database; "
                             "default the mode's committed constraints")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        netlists = parse_pairs(args.netlist, "netlist")
        spefs = parse_pairs(args.spef, "spef")
        sdcs = parse_pairs(args.sdc, "sdc")
    except ValueError as error:
        print(f"flat-timing: FAIL {error}")
        return 1

    # Gather every input before the first session, so that a gap shows at once
    levels = (TOP,) + PARTITIONS
    for level in levels:
        if level not in netlists:
            problems.append(f"no netlist given for {level}")
        elif not Path(netlists[level]).is_file():
            problems.append(f"no netlist for {level} at {netlists[level]}")
        if args.no_parasitics:
            continue
        if level not in spefs:
            problems.append(f"no parasitics given for {level}")
            continue
        for corner in args.corners:
            spef = Path(spefs[level].format(corner=corner))
            if not spef.is_file():
                problems.append(f"no parasitics for {level} at {corner}: {spef}")
    if "FLOW_HOME" not in os.environ:
        problems.append("FLOW_HOME is not set, so the kit's Liberty can't be found")
    sdc_paths = {}
    for mode in args.modes:
        sdc = Path(sdcs[mode]).resolve() if mode in sdcs else ROOT / "constraints" / f"{TOP}.{mode}.sdc"
        if not sdc.is_file():
            problems.append(f"no constraints for {mode}: {sdc}")
        sdc_paths[mode] = sdc
    if problems:
        for problem in problems:
            print(f"flat-timing: FAIL {problem}")
        return 1

    if args.no_parasitics:
        print("flat-timing: netlists without parasitics and with ideal clocks; figures are no sign-off figures")
    results = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            spef_words = [] if args.no_parasitics else \
                [word for level in levels for word in (level, str(Path(spefs[level].format(corner=corner)).resolve()))]
            environment = dict(os.environ,
                               FLAT_MODE=mode,
                               FLAT_CORNER=corner,
                               FLAT_TOP=TOP,
                               FLAT_NETLISTS=" ".join(str(Path(netlists[level]).resolve()) for level in levels),
                               FLAT_SPEF=" ".join(spef_words),
                               FLAT_CLOCK_TREE_BUILT="0" if args.no_parasitics else "1",
                               FLAT_SDC=str(sdc_paths[mode]),
                               FLAT_PARTITION_SDCS=" ".join(str(ROOT / "constraints" / f"{level}.{mode}.sdc")
                                                            for level in PARTITIONS),
                               FLAT_REPORT=str(work / name))
            print(f"flat-timing: timing {mode} at {corner} with {sdc_paths[mode]}", flush=True)
            status, lines = run_timer(args.timer, ROOT / "scripts" / "flat_timing.tcl", environment,
                                      work / f"{name}.log")
            figures = None
            unannotated = None
            for line in lines:
                count = re.match(r"flat-timing: UNANNOTATED (\d+)", line)
                if count:
                    unannotated = int(count.group(1))
                match = re.match(r"flat-timing: RESULT (\S+) (\S+) setup (\S+) tns (\S+) hold (\S+) tns (\S+)", line)
                if match:
                    figures = [float(value) for value in match.group(3, 4, 5, 6)]
            if status != 0 or figures is None:
                for line in lines[-8:]:
                    print(f"    {line}")
                problems.append(f"{mode} at {corner}: the timer ended with {status} and no figures; "
                                f"log {work / name}.log")
                continue
            setup, setup_tns, hold, hold_tns = figures
            if abs(setup) >= UNTIMED_NS or abs(hold) >= UNTIMED_NS:
                problems.append(f"{mode} at {corner}: no path timed")
            if setup < 0:
                problems.append(f"{mode} at {corner}: setup slack {setup:.4f} ns")
            if hold < 0:
                problems.append(f"{mode} at {corner}: hold slack {hold:.4f} ns")
            if not args.no_parasitics:
                if unannotated is None:
                    problems.append(f"{mode} at {corner}: no count of nets without parasitics")
                elif unannotated:
                    problems.append(f"{mode} at {corner}: {unannotated} loaded drivers without parasitics")
            results.append((mode, corner, setup, setup_tns, hold, hold_tns))

    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  (ns)")
    for mode, corner, setup, setup_tns, hold, hold_tns in results:
        print(f"{mode:<6} {corner:<6} {setup:>10.4f} {setup_tns:>10.4f} {hold:>10.4f} {hold_tns:>10.4f}")
    print(f"flat-timing: reports in {work}")
    if problems:
        for problem in problems:
            print(f"flat-timing: FAIL {problem}")
        return 1
    print("flat-timing: PASS no negative slack in any mode or corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
