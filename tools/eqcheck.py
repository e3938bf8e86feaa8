#!/usr/bin/env python3
"""Equivalence of a level's netlist with its RTL, by eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

MACROS = {"aqm_bank": ["fakeregfile_128x64"], "aqm_decision": ["fakeram7_64x256"], "lombok_aqm": []}
RESETS = {"aqm_bank": "rst_n: 0", "aqm_decision": "rst_n: 0", "lombok_aqm": "rst_n: 0, presetn: 0"}
CLOCKS = {"aqm_bank": ["clk"], "aqm_decision": ["clk"], "lombok_aqm": ["clk", "pclk"]}


def liberty_files():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            files += sorted(glob.glob(f"{kit}/asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))
        files.append(f"{kit}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    return kit, files


def rtl_files(root):
    with open(os.path.join(root, "rtl/files.f")) as listing:
        return [os.path.join(root, line.strip()) if root != "." else line.strip()
                for line in listing if line.strip() and not line.startswith(("#", "//"))]


def without_scan_outputs(source, target, top):
    """Copy the netlist with the scan outputs of the top turned into plain wires."""
    with open(source) as netlist:
        text = netlist.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"eqcheck: module {top} not found in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";")
    header = re.sub(r",\s*\\?scan_out\b\s*(?=[,)])", "", body[:header_end])
    header = re.sub(r"\(\s*\\?scan_out\b\s*,", "(", header)
    rest = re.sub(r"\boutput\b(\s*(\[[^\]]*\])?\s*\\?scan_out\b)", r"wire\1", body[header_end:])
    if "scan_out" in header or rest == body[header_end:]:
        sys.exit(f"eqcheck: could not take scan_out off {top} in {source}")
    with open(target, "w") as netlist:
        netlist.write(text[:start.start()] + header + rest + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MACROS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="synthesis stages of the same RTL, as hints")
    parser.add_argument("--sources", default=".", help="folder that holds rtl/files.f and the RTL it lists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall", type=int, default=900, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Work in the real folder, with every input one folder below it
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    kit, libraries = liberty_files()
    libraries += [f"{kit}/{macro}.lib" for macro in MACROS[args.level]]

    # Write the reference from the RTL, without the scan outputs
    print(f"eqcheck: reference of {args.level} from {os.path.join(args.sources, 'rtl/files.f')}", flush=True)
    command = ["gatesyn", "ref", "--top", args.level, "-o", f"{inputs}/ref.v",
               "--findings", f"{inputs}/findings.txt", "--remove-port", "scan_out", "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", library]
    if args.level == "lombok_aqm":
        command += ["--blackbox", "aqm_bank", "--blackbox", "aqm_decision"]
    subprocess.run(command + rtl_files(args.sources), check=True)

    # Copy the netlist and the hints below the working folder
    print(f"eqcheck: netlist {args.netlist} without scan outputs", flush=True)
    without_scan_outputs(args.netlist, f"{inputs}/netlist.v", args.level)
    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), f"{inputs}/stages")
        hints = ["in/stages"]

    # Compare in functional mode, with scan enable held off
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS[args.level]) + "]",
        "constants: {scan_en: 0}",
        f"reset: {{{RESETS[args.level]}}}",
        "reset_cycles: 4",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        job.append("hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]")
    if len(CLOCKS[args.level]) > 1:
        job.append("control_rule: off")
    with open(f"{out}/job.yaml", "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only exit 0 is a proof; 2 is no answer and fails too
    print(f"eqcheck: proving {args.level} ({args.wall} s at most)", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"eqcheck: {args.level} {verdict} (exit {result.returncode}), report in {out}/report.json", flush=True)
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
