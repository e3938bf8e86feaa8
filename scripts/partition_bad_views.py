#!/usr/bin/env python3
# Spoiled copy of a partition's views

import argparse
import hashlib
import re
import sys
from pathlib import Path

ARC_STEP_PS = 10.0
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.S | re.M)
TIMING = re.compile(r"^      timing\(\) \{\n(.*?)^      \}\n", re.S | re.M)
TABLE = re.compile(r"^        (cell_rise|cell_fall)\((\w+)\) \{\n.*?^        \}\n", re.S | re.M)
TEMPLATE = re.compile(r"^  lu_table_template\((\w+)\) \{\n.*?^  \}\n", re.S | re.M)


def fail(text):
    sys.exit(f"partition-bad: {text}")


def clock_to_output_tables(text):
    """{(pin, n): [table text, ...]} for the n-th rising_edge group of each pin"""
    tables = {}
    for pin in PIN.finditer(text):
        groups = [group for group in TIMING.finditer(pin.group(2)) if "timing_type : rising_edge;" in group.group(1)]
        for number, group in enumerate(groups):
            tables[(pin.group(1), number)] = [table.group(0) for table in TABLE.finditer(group.group(1))]
    return tables


def slow_clock_to_output(fast_text, slow_text):
    """The fast model with the slow model's clock-to-output tables, their templates renamed and added"""
    slow = clock_to_output_tables(slow_text)
    if not slow:
        fail("no clock-to-output arc in the slow model")
    used = set()

    # Swap the tables group by group, pin by pin
    def swap_pin(pin):
        body = pin.group(2)
        groups = [group for group in TIMING.finditer(body) if "timing_type : rising_edge;" in group.group(1)]
        for number, group in reversed(list(enumerate(groups))):
            tables = slow.get((pin.group(1), number))
            if tables is None:
                fail(f"the slow model has no clock-to-output group {number} on {pin.group(1)}")
            inner = group.group(1)
            ours = list(TABLE.finditer(inner))
            if len(ours) != len(tables):
                fail(f"{pin.group(1)} has {len(ours)} clock-to-output tables at FF and {len(tables)} at SS")
            for table, replacement in reversed(list(zip(ours, tables))):
                used.add(re.match(r"\s*\w+\((\w+)\)", replacement).group(1))
                replacement = re.sub(r"^(\s*\w+\()(\w+)\)", r"\1slow_\2)", replacement)
                inner = inner[:table.start()] + replacement + inner[table.end():]
            body = body[:group.start(1)] + inner + body[group.end(1):]
        return pin.group(0).replace(pin.group(2), body, 1)

    text = PIN.sub(swap_pin, fast_text)
    if not used:
        fail("no clock-to-output arc in the fast model")
    templates = {match.group(1): match.group(0) for match in TEMPLATE.finditer(slow_text)}
    added = "".join(templates[name].replace(f"lu_table_template({name})", f"lu_table_template(slow_{name})", 1)
                    for name in sorted(used))
    first = TEMPLATE.search(text)
    if first is None:
        fail("no table template in the fast model")
    return text[:first.start()] + added + text[first.start():], len(used)


def main():
    parser = argparse.ArgumentParser(description="Spoil a copy of a partition's timing models")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pin", required=True, help="input whose setup arc at SS is slowed")
    parser.add_argument("--views", required=True, help="folder holding the copy")
    parser.add_argument("--stamp", required=True, help="the views' stamp")
    parser.add_argument("--bad-stamp", required=True, help="the stamp rewritten for the spoiled copies")
    args = parser.parse_args()
    views = Path(args.views)
    slow_path = views / f"{args.level}_slow.lib"
    fast_path = views / f"{args.level}_fast.lib"
    slow_text = slow_path.read_text()

    # Give the fast model the slow clock-to-output
    fast_text, templates = slow_clock_to_output(fast_path.read_text(), slow_text)
    fast_path.write_text(fast_text)
    print(f"partition-bad: gave {fast_path} the slow model's clock-to-output tables ({templates} templates)")

    # Make one setup arc of the slow model slower at every table point
    start = slow_text.index(f'pin("{args.pin}")')
    setup = slow_text.index("timing_type : setup_rising;", start)
    match = re.compile(r"(rise_constraint\([^)]*\) \{\s*values\()([^;]*)").search(slow_text, setup)
    if match is None:
        fail(f"no setup arc of {args.pin} in {slow_path}")
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + ARC_STEP_PS:g}", match.group(2))
    slow_path.write_text(slow_text[:match.start(2)] + values + slow_text[match.end(2):])
    print(f"partition-bad: slowed the setup of {args.pin} by {ARC_STEP_PS:g} ps in {slow_path}")

    # List the spoiled copies' own digests, so that only the arcs fail
    lines = []
    for line in Path(args.stamp).read_text().splitlines():
        value, _, name = line.partition("  ")
        if Path(name).name in (slow_path.name, fast_path.name):
            value = hashlib.sha256((views / Path(name).name).read_bytes()).hexdigest()
        lines.append(f"{value}  {name}")
    Path(args.bad_stamp).write_text("\n".join(lines) + "\n")
    print(f"partition-bad: stamp for the copies in {args.bad_stamp}")


if __name__ == "__main__":
    main()
