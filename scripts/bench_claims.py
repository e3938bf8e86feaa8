#!/usr/bin/env python3
# Design claims in the top bench

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "lombok_aqm.json"
CHECKERS = Path("tb") / "aqm_claims.sv"
BREAKER = Path("tests") / "claims_bad_tb.sv"
CLAIMS = ("head_never_waits", "reset_two_edges", "queue_never_full", "turn_valid", "turn_kept_blocked",
          "turn_kept_idle", "turn_passed")

# Each broken claim, the bench run that breaks it, and the checker that must fire
BROKEN = (
    ("head", "head_never_waits"),
    ("reset", "reset_two_edges"),
    ("queue", "queue_never_full"),
    ("turn", "turn_kept_idle"),
)
BROKEN_RUN = ("+test=congest", "+watchdog_us=200")


def fail(tag, message):
    print(f"{tag}: FAIL {message}", flush=True)
    sys.exit(1)


def clock_gate_model(tag):
    # The RTL instantiates the kit's clock gate, so take its model from the kit
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail(tag, "FLOW_HOME is not set, so the kit's clock gate model can't be found")
    model_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(model_dir.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not models:
        fail(tag, f"no sequential cell models in {model_dir}")
    return models[-1]


def write_file_list(tag, design, work, sources, extra):
    files = [clock_gate_model(tag)]
    files += sorted((sources / "macros").glob("*.v"))
    files += [sources / name for name in design["files"] + design["bench"]["files"]]
    files += [sources / CHECKERS] + [sources / name for name in extra]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        fail(tag, f"missing sources: {' '.join(missing)}")
    list_path = work / "files.f"
    list_path.write_text("".join(f"{path}\n" for path in files))
    return list_path


def simulate(template, list_path, top, plusargs, log_path, sources):
    command = [word.format(files=list_path, top=top) for word in shlex.split(template)] + plusargs
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=sources).returncode
        except OSError as error:
            return None, [f"the simulator did not start: {error}"], 0.0
    lines = log_path.read_text(errors="replace").splitlines()
    return status, lines, time.monotonic() - start


def fired_claims(lines):
    return sorted({claim for claim in CLAIMS for line in lines if f"claim {claim} failed" in line})


def bench_runs(tag, design, config):
    # The design's runs, then those of the configuration's extra benches of the same bench
    runs = list(design["bench"]["plusargs"])
    if config is None:
        return runs
    for extra in tomllib.loads(config.read_text()).get("extra_bench", []):
        if extra.get("top") != design["bench"]["top"] or extra.get("files") != design["bench"]["files"]:
            fail(tag, f"{config} has an extra bench that is not the design's bench: {extra.get('top')}")
        runs += extra.get("plusargs", [])
    return runs


def check_runs(tag, args, design, work):
    # Run every bench run of the design, each of which must pass with no claim fired
    list_path = write_file_list(tag, design, work, args.sources, [])
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = bench_runs(tag, design, args.config)
    failures = 0
    for entry in runs:
        plusargs = shlex.split(entry) + [period]
        name = ",".join(word.lstrip("+") for word in shlex.split(entry))
        status, lines, seconds = simulate(args.simulator, list_path, design["bench"]["top"], plusargs,
                                          work / f"run.{name}.log", args.sources)
        fired = fired_claims(lines)
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if status == 0 and not fired and verdicts and verdicts[-1] == "BENCH PASS":
            print(f"{tag}: {name} PASS, no claim fired ({seconds:.1f} s)", flush=True)
            continue
        failures += 1
        reason = f"claims fired: {' '.join(fired)}" if fired else f"exit {status}, {verdicts[-1] if verdicts else 'no verdict'}"
        print(f"{tag}: {name} FAIL {reason} (log {work / f'run.{name}.log'})", flush=True)
    if failures:
        fail(tag, f"{failures} of {len(runs)} runs failed")
    print(f"{tag}: PASS every claim held in all {len(runs)} runs", flush=True)


def check_broken(tag, args, design, work):
    # Break each claim in turn, and expect its own checker, and no other, to fail the run
    list_path = write_file_list(tag, design, work, args.sources, [BREAKER])
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    failures = 0
    for broken, claim in BROKEN:
        plusargs = list(BROKEN_RUN) + [f"+break={broken}", period]
        status, lines, seconds = simulate(args.simulator, list_path, design["bench"]["top"], plusargs,
                                          work / f"break.{broken}.log", args.sources)
        fired = fired_claims(lines)
        if status not in (0, None) and fired == [claim]:
            print(f"{tag}: break={broken} fails on {claim} as it should ({seconds:.1f} s)", flush=True)
            continue
        failures += 1
        print(f"{tag}: break={broken} FAIL exit {status}, claims fired: {' '.join(fired) or 'none'} "
              f"(log {work / f'break.{broken}.log'})", flush=True)
    if failures:
        fail(tag, f"{failures} of {len(BROKEN)} broken claims went unnoticed")
    print(f"{tag}: PASS each broken claim failed its run", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the top bench with its claim checkers")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, help="folder for the file list and logs")
    parser.add_argument("--bad", action="store_true", help="break each claim and expect its checker to fire")
    parser.add_argument("--design", type=Path, default=DESIGN,
                        help="design file whose sources and bench runs are taken, such as an ECO's")
    parser.add_argument("--config", type=Path,
                        help="sign-off configuration whose extra bench runs are taken too")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder that holds the design's and the bench's files, such as a patched copy")
    args = parser.parse_args()
    args.sources = args.sources.resolve()

    tag = "claims-bad" if args.bad else "claims"
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(args.design.read_text())
    if args.bad:
        check_broken(tag, args, design, work)
    else:
        check_runs(tag, args, design, work)


if __name__ == "__main__":
    main()
