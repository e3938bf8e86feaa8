#!/usr/bin/env python3
# Certain run on the frozen RTL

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
FROZEN_DESIGN = ROOT / "designs" / "lombok_aqm.json"
ECO_DESIGN = ROOT / "designs" / "lombok_aqm_eco.json"
TAG = "eco-certain-frozen"

ERROR = re.compile(r"^ERROR cycle \d+: (.*)$")
MISS = re.compile(r"^certain lane (\d) (.+) at delay (\d+): p_drop (\d+), p_mark (\d+), "
                  r"rnd\[9:0\] (\d+), rnd\[19:10\] (\d+): verdict (\d), expected (\d)$")
SCOREBOARD = re.compile(r"^pipe \d tag \d+ voq \d+: (accepted|marked) with p_drop \d+\.\.\d+, p_mark \d+\.\.\d+$")
CRITICAL = re.compile(r"certain: (\d+) decisions checked, (\d+) of them draw 1023 where p is 1024$")
COUNT = re.compile(r"^(\d+) errors$")


def fail(message):
    print(f"{TAG}: FAIL {message}", flush=True)
    sys.exit(1)


def clock_gate_model():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's clock gate model can't be found")
    model_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(model_dir.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not models:
        fail(f"no sequential cell models in {model_dir}")
    return models[-1]


# The verdict that a probability of 1023 in place of 1024 gives for this draw
def frozen_verdict(p_drop, p_mark, rnd_low, rnd_high):
    p_drop = min(p_drop, 1023)
    p_mark = min(p_mark, 1023)
    if rnd_low < p_drop:
        return 2
    if rnd_high < p_mark:
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the patched bench's certain run on the frozen RTL")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--rtl", default=str(FROZEN_DESIGN.relative_to(ROOT)),
                        help="design whose RTL files the run takes (default: the frozen design)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl_design = ROOT / args.rtl
    frozen = json.loads(rtl_design.read_text())
    eco = json.loads(ECO_DESIGN.read_text())

    # RTL with the patched bench
    files = [clock_gate_model()] + sorted((ROOT / "macros").glob("*.v"))
    files += [ROOT / name for name in frozen["files"]]
    files += [ROOT / name for name in eco["bench"]["files"]]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    list_path = work / "files.f"
    list_path.write_text("".join(f"{path}\n" for path in files))
    print(f"{TAG}: RTL of {rtl_design.name}, bench of {ECO_DESIGN.name}", flush=True)

    # run it
    log_path = work / "run.test=certain.log"
    command = [word.format(files=list_path, top=eco["bench"]["top"]) for word in shlex.split(args.simulator)]
    command += ["+test=certain", f"+period_ns={eco['clocks'][0]['period_ns']}"]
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

    # the run must fail, and only on the draws that the frozen encoding passes
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH FAIL":
        fail(f"the run did not fail: {verdicts[-1] if verdicts else 'no verdict'}")
    critical = [CRITICAL.search(line) for line in lines]
    critical = [match for match in critical if match]
    if len(critical) != 1 or int(critical[0].group(2)) == 0:
        fail("the run did not report how many draws are 1023 where p is 1024")
    expected_misses = int(critical[0].group(2))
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
            predicted = frozen_verdict(p_drop, p_mark, rnd_low, rnd_high)
            if 1024 not in (p_drop, p_mark) or 1023 not in (rnd_low, rnd_high) or int(verdict) != predicted:
                fail(f"lane {lane} {name}: verdict {verdict} is not the frozen encoding's {predicted}: {text}")
            print(f"{TAG}: lane {lane} {name} at delay {delay}: verdict {verdict} in place of {expected}, "
                  f"as a probability of 1023 gives", flush=True)
            misses += 1
        elif SCOREBOARD.match(text):
            scoreboard += 1
        else:
            fail(f"an error that the frozen encoding does not explain: {text}")
    counts = [COUNT.match(line) for line in lines]
    counts = [int(match.group(1)) for match in counts if match]
    if misses != expected_misses or scoreboard != expected_misses or counts != [2 * expected_misses]:
        fail(f"{misses} wrong verdicts and {scoreboard} scoreboard errors of {counts} in all, "
             f"where {expected_misses} draws are 1023 under a base of 1023")
    print(f"{TAG}: PASS the certain run fails on the frozen RTL on exactly its {expected_misses} draws of 1023 "
          f"under a base of 1023, and on nothing else", flush=True)


if __name__ == "__main__":
    main()
