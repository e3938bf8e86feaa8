#!/usr/bin/env python3
# Control outputs after reset, in four states

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_FLAVOURS = ("R", "L", "SL")
REGISTER_DELAY_NS = 0.01


def fail(tag, message):
    print(f"{tag}: FAIL {message}", flush=True)
    sys.exit(1)


def read_file_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            files.append((ROOT / line).resolve())
    return files


def defined_modules(path):
    text = Path(path).read_text(errors="replace")
    return set(re.findall(r"^\s*module\s+\\?([A-Za-z_][\w$]*)", text, re.MULTILINE))


def write_cell_models(tag, out_path):
    # The kit models its RVT cells only, so LVT and SLVT take the same models
    # renamed. Register and latch outputs get 10 ps, because a zero-delay
    # clock tree would otherwise let a flop take its neighbour's new value on
    # the same edge.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail(tag, "FLOW_HOME is not set, so the kit's cell models can't be found")
    model_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [model_dir / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        fail(tag, f"kit cell models missing in {model_dir}: {missing or 'fewer than five libraries'}")

    parts = []
    count = 0
    for source in sources:
        text = source.read_text(errors="replace")
        text = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({REGISTER_DELAY_NS}) (\2,", text, flags=re.MULTILINE)
        parts.append(f"// {source.name}\n`timescale 1ns/10ps\n{text}\n")
        blocks = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
        count += len(blocks)
        for flavour in CELL_FLAVOURS[1:]:
            parts.append(f"// {source.name} as {flavour}\n`timescale 1ns/10ps\n")
            for block in blocks:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block, count=1)
                parts.append(f"`celldefine\n{renamed}\n`endcelldefine\n")
    out_path.write_text("".join(parts))
    print(f"{tag}: {count} kit cells modelled in {len(CELL_FLAVOURS)} flavours", flush=True)
    return out_path


def build_file_list(tag, work, replacements, bench, include_macros=True):
    # Take every module that a netlist or stand-in defines from there
    replaced = set()
    for path in replacements:
        if not Path(path).is_file():
            fail(tag, f"missing {path}")
        modules = defined_modules(path)
        if not modules:
            fail(tag, f"no module in {path}")
        replaced |= modules
    rtl = read_file_list(ROOT / "rtl" / "files.f")
    kept = [path for path in rtl if path.stem not in replaced]
    files = kept + [Path(path).resolve() for path in replacements]
    if include_macros:
        files += sorted((ROOT / "macros").glob("*.v"))
    files.append(write_cell_models(tag, work / "cells.v"))
    files.append(Path(bench).resolve())
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(tag, f"missing sources: {' '.join(missing)}")
    list_path = work / "files.f"
    list_path.write_text("".join(f"{path}\n" for path in files))
    return list_path, sorted(replaced)


def run_simulation(tag, template, list_path, top, log_path, plusargs=()):
    command = [word.format(files=list_path, top=top) for word in shlex.split(template)] + list(plusargs)
    print(f"{tag}: {' '.join(command)}", flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=list_path.parent)
        except OSError as error:
            fail(tag, f"the simulator did not start: {error}")
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(f"{tag}:"):
                print(line, end="", flush=True)
        status = process.wait()
    return status, lines


def parse_netlists(tag, entries):
    netlists = {}
    for entry in entries:
        if "=" not in entry:
            fail(tag, f"--netlist wants LEVEL=PATH, not {entry}")
        level, path = entry.split("=", 1)
        netlists[level] = path
    return netlists


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top's control outputs after reset")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, help="folder for the file list, models and log")
    parser.add_argument("--netlist", action="append", default=[],
                        help="LEVEL=PATH: take that level from a netlist instead of the RTL")
    parser.add_argument("--design", action="append", default=[],
                        help="stand-in source that replaces the RTL modules it defines")
    parser.add_argument("--bench", default=str(ROOT / "tests" / "four_state_tb.sv"))
    args = parser.parse_args()
    tag = "four-state"

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = parse_netlists(tag, args.netlist)
    for level, path in netlists.items():
        if not Path(path).is_file():
            fail(tag, f"no netlist for {level} at {path}")
        if level not in defined_modules(path):
            fail(tag, f"{path} does not define {level}")
    replacements = list(netlists.values()) + args.design

    list_path, replaced = build_file_list(tag, work, replacements, args.bench)
    source = ", ".join(f"{level} from {path}" for level, path in netlists.items()) or "RTL"
    if args.design:
        source += ", stand-in " + " ".join(args.design)
    print(f"{tag}: lombok_aqm with {source}", flush=True)
    if replaced:
        print(f"{tag}: modules not taken from rtl/: {len(replaced)}", flush=True)

    status, lines = run_simulation(tag, args.simulator, list_path, "four_state_tb", work / "simulation.log")
    passed = f"{tag}: PASS" in lines
    if status != 0 or not passed:
        tail = [line for line in lines if line and not line.startswith(f"{tag}:")][-10:]
        for line in tail:
            print(f"  {line}")
        fail(tag, f"simulator exit {status}, {'with' if passed else 'without'} a PASS line; log {work / 'simulation.log'}")
    print(f"{tag}: no control output unknown after reset ({source})", flush=True)


if __name__ == "__main__":
    main()
