#!/usr/bin/env python3
"""Raise a written timing model's port arcs to the routed design's timing.

The model writer can leave out a path that the timer itself follows (in
Tools, section Timing models). This script reads the written model and
the arcs that the timer measured on the routed database at one operating
point (flow/lombok_aqm/model_arcs.tcl), reads each arc's table at that point,
and where the model is more optimistic than the measure by more than the
threshold, moves the whole table by the difference: up for a setup, a hold
or a late delay, down for an early delay. Every other line is copied as it
is. A comment at the head of the written file lists what was moved.

With --second-arcs, the same arcs measured by a second timer
(scripts/handoff_timing.tcl), an arc is moved only where both timers find
the model more optimistic than the threshold, and by the smaller of the two
differences, so that a difference between the timers alone moves nothing.

It fails, and writes nothing, on a measure line that it can't read, on a
measured arc that the model lacks, on a model table it can't read, or when
the measures end early.
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TABLE = re.compile(r'^\s*(\w+)\s*\(\s*(\w+)\s*\)\s*\{')
TEMPLATE = re.compile(r'^\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{')
INDEX = re.compile(r'^\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge": "clock_to_output", "combinational": "combinational"}


class Failure(Exception):
    pass


def read_measures(path, tag="ARC", end_line=True):
    """Worst measured figure of each arc, keyed (kind, pin, related, edge, limit)"""
    worst = {}
    ended = not end_line
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("# end:"):
            ended = True
            continue
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8 or words[0] != tag:
            raise Failure(f"{path}:{number}: can't read {line!r}")
        kind, pin, related, edge, limit, value, end = words[1:]
        if kind not in ("setup", "hold", "clock_to_output", "combinational") or edge not in ("rise", "fall") \
                or limit not in ("max", "min"):
            raise Failure(f"{path}:{number}: can't read {line!r}")
        try:
            value = float(value)
        except ValueError:
            raise Failure(f"{path}:{number}: can't read the figure in {line!r}") from None
        if end.startswith("exception:"):
            continue
        key = (kind, pin, related, edge, limit)
        later = kind in ("setup", "hold") or limit == "max"
        if key not in worst or (value > worst[key] if later else value < worst[key]):
            worst[key] = value
    if not ended:
        raise Failure(f"{path}: the measures end early, with no end line")
    return worst


def numbers(text):
    return [float(word) for word in NUMBER.findall(text)]


class Table:
    def __init__(self, variables, index_1, index_2, rows):
        self.variables, self.index_1, self.index_2, self.rows = variables, index_1, index_2, rows

    def value(self, point):
        def axis(index, value):
            if len(index) < 2:
                return 0, 0, 0.0
            low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        if len(self.variables) == 1:
            row = self.rows[0]
            low, high, weight = axis(self.index_1, point[self.variables[0]])
            return row[low] + weight * (row[high] - row[low])
        low_1, high_1, weight_1 = axis(self.index_1, point[self.variables[0]])
        low_2, high_2, weight_2 = axis(self.index_2, point[self.variables[1]])
        near = self.rows[low_1][low_2] + weight_2 * (self.rows[low_1][high_2] - self.rows[low_1][low_2])
        far = self.rows[high_1][low_2] + weight_2 * (self.rows[high_1][high_2] - self.rows[high_1][low_2])
        return near + weight_1 * (far - near)


def read_model(lines):
    """Templates, and the tables of the port arcs with their line ranges"""
    templates = {}
    arcs = {}
    pin = None
    capacitance = {}
    timing = None
    number = 0
    while number < len(lines):
        line = lines[number]
        match = TEMPLATE.match(line)
        if match:
            name = match.group(1)
            variables, indexes = [], {}
            number += 1
            while "}" not in lines[number]:
                attribute = ATTRIBUTE.match(lines[number])
                if attribute and attribute.group(1).startswith("variable_"):
                    variables.append(attribute.group(2).strip())
                index = INDEX.match(lines[number])
                if index:
                    indexes[index.group(1)] = numbers(index.group(2))
                number += 1
            if not variables or len(indexes) != len(variables):
                raise Failure(f"model line {number}: can't read template {name}")
            templates[name] = (variables, indexes.get("index_1", []), indexes.get("index_2", []))
            number += 1
            continue
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            timing = None
            number += 1
            continue
        if TIMING.match(line):
            timing = {"line": number, "early": False}
            number += 1
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and pin is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if timing is None and key == "capacitance":
                capacitance[pin] = float(value)
            elif timing is not None:
                if key == "sdf_cond":
                    timing["early"] = True
                timing[key] = value
            number += 1
            continue
        match = TABLE.match(line)
        if match and timing is not None:
            table_name, template = match.groups()
            start = number
            number += 1
            while "}" not in lines[number]:
                number += 1
            end = number
            kind = timing.get("timing_type")
            edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                    "cell_rise": "rise", "cell_fall": "fall"}.get(table_name)
            key = None
            if kind in CHECKS and table_name.endswith("_constraint"):
                check = CHECKS[kind]
                key = (check, pin, timing.get("related_pin"), edge, "max" if check == "setup" else "min")
            elif kind in DELAYS and table_name.startswith("cell_"):
                key = (DELAYS[kind], pin, timing.get("related_pin"), edge, "min" if timing["early"] else "max")
            if key:
                if template not in templates:
                    raise Failure(f"model line {start + 1}: table of {key} names no known template {template}")
                text = " ".join(lines[start + 1:end])
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', text)]
                variables, index_1, index_2 = templates[template]
                if not rows or any(len(row) != (len(index_2) if len(variables) == 2 else len(index_1)) for row in rows) \
                        or len(rows) != (len(index_1) if len(variables) == 2 else 1):
                    raise Failure(f"model line {start + 1}: table of {key} does not fit template {template}")
                if key in arcs:
                    raise Failure(f"model line {start + 1}: a second table for {key}")
                arcs[key] = (Table(variables, index_1, index_2, rows), start, end)
            number += 1
            continue
        number += 1
    return arcs, capacitance


def format_values(rows, indent):
    text = f",\\\n{indent}".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return f"{indent}values({text});"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="model as the writer wrote it")
    parser.add_argument("--arcs", required=True, help="arcs measured on the routed database")
    parser.add_argument("--second-arcs", help="the same arcs as MEASURE lines from a second timer")
    parser.add_argument("--out", required=True, help="model to write")
    parser.add_argument("--clock-slew", type=float, required=True, help="slew at the clock ports, ps")
    parser.add_argument("--data-slew", type=float, required=True, help="slew at the data inputs, ps")
    parser.add_argument("--load", type=float, required=True, help="load on every output, fF")
    parser.add_argument("--threshold", type=float, required=True, help="optimism left as it is, ps")
    args = parser.parse_args()

    try:
        measures = read_measures(args.arcs)
        if not measures:
            raise Failure(f"{args.arcs}: no arcs")
        second = read_measures(args.second_arcs, "MEASURE", False) if args.second_arcs else None
        if second is not None and not second:
            raise Failure(f"{args.second_arcs}: no arcs")
        lines = Path(args.model).read_text().splitlines()
        arcs, capacitance = read_model(lines)
        missing = sorted(set(measures) - set(arcs))
        if missing:
            raise Failure(f"{len(missing)} measured arcs are not in the model, first {missing[0]}")
    except (OSError, Failure, ValueError, IndexError) as error:
        print(f"raise-model-arcs: FAIL {error}")
        return 1

    moved = []
    unconfirmed = []
    for key, measured in sorted(measures.items()):
        kind, pin, related, edge, limit = key
        table, start, end = arcs[key]
        if kind in ("setup", "hold"):
            point = {"related_pin_transition": args.clock_slew, "constrained_pin_transition": args.data_slew}
        else:
            slew = args.clock_slew if kind == "clock_to_output" else args.data_slew
            point = {"input_net_transition": slew, "total_output_net_capacitance": args.load + capacitance.get(pin, 0.0)}
        try:
            model = table.value(point)
        except KeyError as error:
            print(f"raise-model-arcs: FAIL table of {key} has no variable {error}")
            return 1
        later = kind in ("setup", "hold") or limit == "max"
        optimism = measured - model if later else model - measured
        if optimism <= args.threshold:
            continue
        if second is not None:
            if key not in second:
                unconfirmed.append((key, model, measured, None))
                continue
            second_optimism = second[key] - model if later else model - second[key]
            if second_optimism <= args.threshold:
                unconfirmed.append((key, model, measured, second[key]))
                continue
            if second_optimism < optimism:
                measured = second[key]
        shift = measured - model
        rows = [[value + shift for value in row] for row in table.rows]
        indent = re.match(r"\s*", lines[start + 1]).group(0)
        lines[start + 1:end] = [format_values(rows, indent)] + [None] * (end - start - 2)
        moved.append((key, model, measured, shift))

    head = [f"/* Port arcs moved to the routed design's timing by scripts/raise_model_arcs.py at a clock slew of "
            f"{args.clock_slew:g} ps, a data slew of {args.data_slew:g} ps and a load of {args.load:g} fF, where the "
            f"written model was more than {args.threshold:g} ps optimistic"
            f"{' to both timers, by the smaller difference' if second is not None else ''}: "
            f"{len(moved)} of {len(measures)} arcs. */"]
    for (kind, pin, related, edge, limit), model, measured, shift in moved:
        head.append(f"/* {kind} {related} -> {pin} {edge} {limit}: written {model:.2f} ps, routed {measured:.2f} ps, "
                    f"table moved {shift:+.2f} ps */")
    written = lines[:1] + head + [line for line in lines[1:] if line is not None]
    Path(args.out).write_text("\n".join(written) + "\n")
    for (kind, pin, related, edge, limit), model, measured, shift in moved:
        print(f"raise-model-arcs: {kind} {related} -> {pin} {edge} {limit}: written {model:.2f} ps, "
              f"routed {measured:.2f} ps, moved {shift:+.2f} ps")
    for (kind, pin, related, edge, limit), model, measured, other in unconfirmed:
        found = "no path" if other is None else f"{other:.2f} ps"
        print(f"raise-model-arcs: {kind} {related} -> {pin} {edge} {limit}: written {model:.2f} ps, "
              f"routed {measured:.2f} ps, second timer {found}, left as written")
    print(f"raise-model-arcs: {len(moved)} of {len(measures)} measured arcs moved, {len(unconfirmed)} left as written "
          f"without the second timer's agreement, model in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
