#!/usr/bin/env python3
# SLVT share of the cells at each level and for the whole block

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
TOP = "lombok_aqm"
PARTITIONS = ("aqm_bank", "aqm_decision")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def def_components(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = Counter()
    for record in section.group(2).split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components and lists {sum(masters.values())}")
    return masters


def verilog_modules(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+\\?(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.DOTALL):
        masters = Counter()
        for statement in match.group(2).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] not in KEYWORDS and "(" in statement and not words[0].startswith("."):
                masters[words[0]] += 1
        modules[match.group(1)] = masters
    return modules


def flatten(modules, name, depth=0):
    # Expand submodules of a hierarchical netlist, but count partitions apart
    if depth > 50:
        raise CheckError(f"hierarchy too deep under {name}")
    leaves = Counter()
    for master, count in modules[name].items():
        if master in modules and master not in PARTITIONS:
            for leaf, leaf_count in flatten(modules, master, depth + 1).items():
                leaves[leaf] += count * leaf_count
        else:
            leaves[master] += count
    return leaves


def level_masters(level, path):
    if not Path(path).is_file():
        raise CheckError(f"no layout or netlist for {level} at {path}")
    if path.endswith(".def"):
        return def_components(path)
    modules = verilog_modules(path)
    if level not in modules:
        raise CheckError(f"{path} does not define {level}")
    return flatten(modules, level)


def tally(masters):
    flavours = Counter()
    physical = 0
    others = Counter()
    for master, count in masters.items():
        cell = CELL.match(master)
        if cell and PHYSICAL.match(cell.group(1)):
            physical += count
        elif cell:
            flavours[cell.group(2)] += count
        else:
            others[master] += count
    return flavours, physical, others


def share(flavours):
    cells = sum(flavours.values())
    return 100.0 * flavours["SL"] / cells if cells else float("nan")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells at each level and for the whole block")
    parser.add_argument("--level", action="append", default=[],
                        help="LEVEL=PATH of a DEF or a Verilog netlist, once for each of the three levels")
    args = parser.parse_args()

    try:
        sources = {}
        for entry in args.level:
            level, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--level wants LEVEL=PATH, not {entry}")
            sources[level] = path
        missing = [level for level in (TOP,) + PARTITIONS if level not in sources]
        if missing:
            raise CheckError(f"no source given for {' '.join(missing)}")

        counts = {}
        copies = {}
        for level, path in sources.items():
            print(f"slvt: reading {level} from {path}", flush=True)
            flavours, physical, others = tally(level_masters(level, path))
            if not flavours:
                raise CheckError(f"{path} has no standard cells")
            counts[level] = flavours
            print(f"slvt: {level} has {sum(flavours.values())} cells, {physical} tap, fill and decap cells left out",
                  flush=True)
            if level == TOP:
                copies = {partition: others.get(partition, 0) for partition in PARTITIONS}
        if copies.get("aqm_bank", 0) == 0 or copies.get("aqm_decision", 0) == 0:
            raise CheckError(f"the top instantiates {copies} partitions, so the whole block can't be counted")
    except (CheckError, OSError) as error:
        print(f"slvt: FAIL {error}")
        return 1

    whole = Counter()
    whole.update(counts[TOP])
    for partition in PARTITIONS:
        for flavour, count in counts[partition].items():
            whole[flavour] += copies[partition] * count
    rows = [(level, counts[level]) for level in PARTITIONS + (TOP,)]
    rows.append((f"block ({copies['aqm_bank']} banks, {copies['aqm_decision']} decision, top)", whole))

    print(f"{'level':<40} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    failures = 0
    for name, flavours in rows:
        percent = share(flavours)
        verdict = "ok" if percent <= LIMIT_PCT else f"over {LIMIT_PCT:.0f}%"
        failures += percent > LIMIT_PCT
        print(f"{name:<40} {sum(flavours.values()):>8} {flavours['L']:>8} {flavours['R']:>8} {flavours['SL']:>8} "
              f"{percent:>7.2f} {verdict}")
    if failures:
        print(f"slvt: FAIL {failures} of {len(rows)} over the specification's {LIMIT_PCT:.0f}%")
        return 1
    print(f"slvt: PASS every level and the whole block within {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
