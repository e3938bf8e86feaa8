#!/usr/bin/env python3
# Certain run on release 1.2's probability stage

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "lombok_aqm.json"
PROBABILITY = "rtl/aqm_decision_probability.sv"
RELEASE12 = "3951350"
TAG = "bench-certain-release12"

ERROR = re.compile(r"^ERROR cycle \d+: (.*)$")
MISS = re.compile(r"^certain lane (\d) (.+) at delay (\d+): p_drop (\d+), p_mark (\d+), "
                  r"rnd\[9:0\] (\d+), rnd\[19:10\] (\d+): verdict (\d), expected (\d)$")
SCOREBOARD = re.compile(r"^pipe \d tag \d+ voq \d+: (accepted|marked) with p_drop \d+\.\.\d+, p_mark \d+\.\.\d+$")
SATURATING = re.compile(r"certain: (\d+) decisions checked, (\d+) of them draw 1023 where p is 1024$")
TOTAL = re.compile(r"^(\d+) errors$")


def fail(message):
    print(f"{TAG}: FAIL {message}", flush=True)
    sys.exit(1)


def clock_gate_model():
    # The RTL instantiates the kit's clock gate, so take its model from the kit
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's clock gate model can't be found")
    model_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(model_dir.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not models:
        fail(f"no sequential cell models in {model_dir}")
    return models[-1]


def release_probability(commit, work):
    # Take the stage from the release commit, as the project's history holds it
    result = subprocess.run(["git", "show", f"{commit}:{PROBABILITY}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or "module aqm_decision_probability" not in result.stdout:
        fail(f"git show {commit}:{PROBABILITY} gave no probability stage: {result.stderr.strip()}")
    path = work / f"aqm_decision_probability_{commit}.sv"
    path.write_text(result.stdout)
    return path


# The verdict that a probability of 1023 in place of 1024 gives for this draw
def release12_verdict(p_drop, p_mark, rnd_low, rnd_high):
    if rnd_low < min(p_drop, 1023):
        return 2
    if rnd_high < min(p_mark, 1023):
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the bench's certain run on release 1.2's probability stage")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--commit", default=RELEASE12, help="commit whose probability stage the run takes")
    parser.add_argument("--probability", type=Path,
                        help="probability stage to take in place of the commit's, such as the current one")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(DESIGN.read_text())

    # Swap the probability stage in the design's file list
    if args.probability:
        stage = args.probability.resolve()
        origin = str(args.probability)
    else:
        stage = release_probability(args.commit, work)
        origin = f"commit {args.commit}"
    if PROBABILITY not in design["files"]:
        fail(f"{DESIGN.name} does not list {PROBABILITY}")
    files = [clock_gate_model()] + sorted((ROOT / "macros").glob("*.v"))
    files += [stage if name == PROBABILITY else ROOT / name for name in design["files"]]
    files += [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    list_path = work / "files.f"
    list_path.write_text("".join(f"{path}\n" for path in files))
    print(f"{TAG}: probability stage of {origin}, the rest of {DESIGN.name} and its bench", flush=True)

    # Run the certain test
    log_path = work / "run.test=certain.log"
    command = [word.format(files=list_path, top=design["bench"]["top"]) for word in shlex.split(args.simulator)]
    command += ["+test=certain", f"+period_ns={design['clocks'][0]['period_ns']}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    lines = log_path.read_text(errors="replace").splitlines()
    print(f"{TAG}: run ended with exit {status} after {time.monotonic() - start:.1f} s (log {log_path})", flush=True)

    # Expect a failing run
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH FAIL":
        fail(f"the run did not fail: {verdicts[-1] if verdicts else 'no verdict'}")
    counts = [match for match in map(SATURATING.search, lines) if match]
    if len(counts) != 1 or int(counts[0].group(2)) == 0:
        fail("the run did not report how many draws are 1023 where p is 1024")
    saturating = int(counts[0].group(2))
    print(f"{TAG}: {counts[0].group(1)} decisions checked, {saturating} draw 1023 where p is 1024", flush=True)

    # Explain every error by a probability of 1023 on those draws
    misses = 0
    scoreboard = 0
    for line in lines:
        error = ERROR.match(line)
        if not error:
            continue
        text = error.group(1)
        miss = MISS.match(text)
        if miss:
            lane, name, delay, p_drop, p_mark, rnd_low, rnd_high, verdict, expected = miss.groups()
            p_drop, p_mark, rnd_low, rnd_high = int(p_drop), int(p_mark), int(rnd_low), int(rnd_high)
            predicted = release12_verdict(p_drop, p_mark, rnd_low, rnd_high)
            if 1024 not in (p_drop, p_mark) or 1023 not in (rnd_low, rnd_high) or int(verdict) != predicted:
                fail(f"lane {lane} {name}: verdict {verdict} is not the {predicted} of a probability of 1023: {text}")
            print(f"{TAG}: lane {lane} {name} at delay {delay}: verdict {verdict} in place of {expected}", flush=True)
            misses += 1
        elif SCOREBOARD.match(text):
            scoreboard += 1
        else:
            fail(f"an error that a probability of 1023 does not explain: {text}")
    totals = [int(match.group(1)) for match in map(TOTAL.match, lines) if match]
    if misses != saturating or scoreboard != saturating or totals != [2 * saturating]:
        fail(f"{misses} wrong verdicts and {scoreboard} scoreboard errors of {totals} in all, "
             f"where {saturating} draws are 1023 under a base of 1023")
    print(f"{TAG}: PASS the certain run fails on {origin} on exactly its {saturating} draws of 1023 "
          f"under a base of 1023, and on nothing else", flush=True)


if __name__ == "__main__":
    main()
