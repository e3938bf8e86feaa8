#!/usr/bin/env python3
"""Functional patch between a routed netlist and a resynthesized one"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
BLOCK = 64
BLOCKS = WIDTH // BLOCK
BIASES = ((1, "or"), (3, "or"), (3, "and"), (5, "or"), (5, "and"), (7, "or"), (7, "and"))


def fail(message):
    print(f"find_patch: error: {message}")
    sys.exit(1)


# Liberty functions

def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"unreadable function {text!r}")
    return tokens


def compile_function(text):
    """Turn a Liberty function into Python over bit vectors in v[pin]"""
    tokens = tokenize(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"unbalanced function {text!r}")
            result = inner
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def xor_term():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def and_term():
        result = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor_term()})"
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {and_term()})"
        return result

    code = expression()
    if position[0] != len(tokens):
        fail(f"unread end of function {text!r}")
    return eval(f"lambda v: {code}", {"MASK": MASK})


def read_liberty(paths, wanted):
    """Pins and output functions of the wanted cells; no function means state"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = 0
            pin_depth = cell_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    name = match.group(1)
                    cell = name if name in wanted else None
                    if cell:
                        cells[cell] = {"inputs": [], "outputs": {}, "state": False}
                    cell_depth = depth
                elif cell:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                    if match and depth == cell_depth + 1:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                        cells[cell]["state"] = True
                    elif pin and depth == pin_depth + 1:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            kind = "outputs" if match.group(1) == "output" else "inputs"
                            if kind == "outputs":
                                cells[cell]["outputs"].setdefault(pin, None)
                            else:
                                cells[cell]["inputs"].append(pin)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match:
                            cells[cell]["outputs"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if cell and depth <= cell_depth:
                    cell = None
                if pin and depth <= pin_depth:
                    pin = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    for name, cell in cells.items():
        if not cell["state"]:
            cell["compiled"] = {}
            for pin, function in cell["outputs"].items():
                if function is None:
                    cell["state"] = True
                    break
                cell["compiled"][pin] = compile_function(function)
        # Internal state names of flip-flops are not pins
        if cell["state"]:
            cell["compiled"] = None
    return cells


# Netlists

def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"\s+", "", net)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = set()
        text = open(path).read()
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if not body:
            fail(f"{path}: no module")
        statements = body.group(1).split(";")
        for statement in statements:
            statement = re.sub(r"//[^\n]*", "", statement).strip()
            if not statement:
                continue
            match = re.match(r"(input|output)\s+(\[\d+:\d+\]\s*)?(.*)$", statement, re.S)
            if match:
                names = [clean(name) for name in match.group(3).split(",")]
                if match.group(2):
                    high, low = map(int, re.findall(r"\d+", match.group(2)))
                    step = 1 if high >= low else -1
                    for name in names:
                        for bit in range(low, high + step, step):
                            self.ports.add((match.group(1), f"{name}[{bit}]"))
                else:
                    for name in names:
                        self.ports.add((match.group(1), name))
                continue
            if re.match(r"(wire|inout|assign|reg)\b", statement):
                if statement.startswith("assign"):
                    fail(f"{path}: assign statements are not read: {statement[:60]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: unread statement {statement[:80]!r}")
            cell, name, connections = match.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [clean(bit) for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = clean(value)
            self.instances[clean(name)] = (cell, pins)

    def bind(self, library):
        """Find each net's driver and loads"""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None:
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in info["outputs"]:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for direction, port in self.ports:
            if direction == "input":
                self.driver.setdefault(port, ("<port>", port))
            else:
                self.loads[port].append(("<port>", port))


# Bit-parallel simulation

class Simulator:
    """Signatures of nets from shared random values of every state bit and input"""

    def __init__(self, netlist, library, seeds):
        self.netlist = netlist
        self.library = library
        self.seeds = seeds
        self.cache = {"1'b0": 0, "1'b1": MASK}
        self.forced = {}

    def source(self, key):
        if key not in self.seeds:
            # Give the bits of one bus the same bias in each block of
            # patterns, and each bus its own, so that a wide AND of one
            # register meets the other registers at every value
            name = key[1] if key[0] in ("port", "state") else f"{key[1]}.{key[2]}"
            bus = re.sub(r"\[\d+\]", "", name.split("$")[0])
            generator = random.Random(repr(key))
            vector = 0
            for block in range(BLOCKS):
                words, join = BIASES[random.Random(repr((bus, block))).randrange(len(BIASES))]
                bits = generator.getrandbits(BLOCK)
                for _ in range(words - 1):
                    other = generator.getrandbits(BLOCK)
                    bits = bits | other if join == "or" else bits & other
                vector |= bits << (block * BLOCK)
            self.seeds[key] = vector
        return self.seeds[key]

    def forced_values(self, forced, nets):
        """Values of nets with some nets held, leaving the normal values alone"""
        saved = self.cache
        self.cache = {"1'b0": 0, "1'b1": MASK}
        self.forced = forced
        try:
            return [self.value(net) for net in nets]
        finally:
            self.cache = saved
            self.forced = {}

    def value(self, net):
        if net in self.forced:
            return self.forced[net]
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache or current in self.forced:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                fail(f"{self.netlist.path}: net {current} has no driver")
            name, pin = self.netlist.driver[current]
            if name == "<port>":
                self.cache[current] = self.source(("port", current))
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            info = self.library[cell]
            if info["compiled"] is None:
                self.cache[current] = self.state_value(name, cell, pin)
                stack.pop()
                continue
            pending = [pins[inp] for inp in info["inputs"]
                       if inp in pins and pins[inp] not in self.cache and pins[inp] not in self.forced]
            if pending:
                stack.extend(pending)
                continue
            inputs = {inp: self.read(pins[inp]) for inp in info["inputs"] if inp in pins}
            for output, function in info["compiled"].items():
                if output in pins:
                    self.cache[pins[output]] = function(inputs)
            stack.pop()
        return self.cache[net] if net not in self.forced else self.forced[net]

    def read(self, net):
        return self.forced[net] if net in self.forced else self.cache[net]

    def state_value(self, name, cell, pin):
        # Registers keep their names and polarity, so Q and QN of one
        # name read the same stored bit in both netlists
        if re.match(r"Q\b|QN\b", pin):
            stored = self.source(("state", name))
            return stored if pin == "Q" else MASK ^ stored
        return self.source(("pin", name, pin))

    def data_net(self, register):
        cell, pins = self.netlist.instances[register]
        return pins["D"]


def is_register(netlist, library, name):
    cell = netlist.instances[name][0]
    info = library.get(cell)
    return bool(info and info["compiled"] is None and "D" in info["inputs"] and
                any(pin in ("Q", "QN") for pin in info["outputs"]))


def fanin_cone(netlist, library, net, limit):
    """Combinational cells behind a net, nearest first"""
    seen = []
    frontier = [net]
    visited = set()
    for _ in range(limit):
        following = []
        for current in frontier:
            driver = netlist.driver.get(current)
            if not driver or driver[0] == "<port>" or driver[0] in visited:
                continue
            name = driver[0]
            cell, pins = netlist.instances[name]
            if library[cell]["compiled"] is None:
                continue
            visited.add(name)
            seen.append(name)
            following.extend(pins[inp] for inp in library[cell]["inputs"] if inp in pins)
        frontier = following
    return seen


def fanout_registers(netlist, library, net):
    """Registers and ports that a net reaches through combinational cells"""
    reached = set()
    stack = [net]
    visited = set()
    while stack:
        current = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name == "<port>":
                reached.add(("port", pin))
                continue
            cell, pins = netlist.instances[name]
            info = library[cell]
            if info["compiled"] is None:
                reached.add((name, pin))
                continue
            stack.extend(pins[out] for out in info["outputs"] if out in pins)
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=6, help="levels searched behind each changed register")
    parser.add_argument("--prefix", default="eco_certain", help="name of added cells and nets")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="outputs that only the routed netlist drives")
    parser.add_argument("--out", required=True, help="JSON of the edits")
    parser.add_argument("--tcl", required=True, help="the same edits as Tcl lists")
    args = parser.parse_args()

    # Read both netlists and the functions of their cells
    print(f"find_patch: reading {args.routed} and {args.patched}")
    routed = Netlist(args.routed)
    patched = Netlist(args.patched)
    wanted = {cell for netlist in (routed, patched) for cell, pins in netlist.instances.values() if pins}
    library = read_liberty(args.liberty, wanted)
    for netlist in (routed, patched):
        netlist.bind(library)
    seeds = {}
    old = Simulator(routed, library, seeds)
    new = Simulator(patched, library, seeds)

    # Compare the next state of every register
    registers = sorted(name for name in routed.instances if is_register(routed, library, name))
    patched_registers = {name for name in patched.instances if is_register(patched, library, name)}
    only_routed = [name for name in registers if name not in patched_registers]
    only_patched = sorted(patched_registers - set(registers))
    if only_routed or only_patched:
        fail(f"registers differ: {len(only_routed)} only routed ({only_routed[:3]}), "
             f"{len(only_patched)} only patched ({only_patched[:3]})")
    changed = [name for name in registers
               if old.value(old.data_net(name)) != new.value(new.data_net(name))]
    outputs = sorted(port for direction, port in routed.ports if direction == "output"
                     and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted))
    changed_ports = [port for port in outputs if old.value(port) != new.value(port)]
    print(f"find_patch: {len(registers)} registers compared, {len(changed)} with a new next state, "
          f"{len(changed_ports)} outputs changed")
    if changed_ports:
        fail(f"outputs change: {changed_ports[:5]}")
    if not changed:
        fail("no register changes")

    # Group the changed registers by module instance
    groups = defaultdict(list)
    for name in changed:
        groups[name.rsplit(".", 1)[0]].append(name)

    # Index the routed nets by signature, to reuse what the routed netlist already has
    routed_by_value = {}
    for net in list(routed.driver):
        driver = routed.driver[net]
        if driver[0] != "<port>":
            cell = routed.instances[driver[0]][0]
            if cell.startswith("ICG") or "clk" in net:
                continue
        routed_by_value.setdefault(old.value(net), net)

    edits = {"cells": [], "nets": [], "moves": [], "removed": [], "groups": []}
    counter = [0]
    copied = {}

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def provide(net):
        """A routed net with the patched net's function, copying cells where none exists"""
        if net in copied:
            return copied[net]
        value = new.value(net)
        if value in routed_by_value:
            copied[net] = routed_by_value[value]
            return copied[net]
        name, pin = patched.driver[net]
        if name == "<port>":
            fail(f"patched input {net} has no routed net")
        cell, pins = patched.instances[name]
        info = library[cell]
        if info["compiled"] is None:
            fail(f"patched state element {name} has no routed twin")
        instance = new_name("cell")
        connections = {}
        for inp in info["inputs"]:
            if inp in pins:
                connections[inp] = provide(pins[inp])
        for output in info["outputs"]:
            if output in pins:
                target = new_name("net")
                edits["nets"].append(target)
                connections[output] = target
                copied[pins[output]] = target
                # Later cells may reuse this one's outputs by function
                routed_by_value.setdefault(new.value(pins[output]), target)
        edits["cells"].append({"name": instance, "master": cell, "pins": connections, "copy_of": name})
        return copied[net]

    # Find, for each group, one routed net whose replacement gives every
    # changed register of the group its patched next state
    for group, members in sorted(groups.items()):
        targets = {name: new.value(new.data_net(name)) for name in members}
        member_set = set(members)
        candidates = []
        for name in members:
            for candidate in fanin_cone(routed, library, old.data_net(name), args.depth):
                cell, pins = routed.instances[candidate]
                for output in library[cell]["outputs"]:
                    if output in pins and pins[output] not in candidates:
                        candidates.append(pins[output])
        for member in members:
            candidates.insert(0, old.data_net(member))
        chosen = None
        for net in candidates:
            reached = fanout_registers(routed, library, net)
            if not reached or any((name not in member_set or pin != "D") for name, pin in reached):
                continue
            reached_names = {name for name, _ in reached}
            if reached_names != member_set:
                continue
            # Simulate the routed cone with the net held at 0 and at 1
            works = {}
            for level in (0, MASK):
                values = old.forced_values({net: level}, [old.data_net(name) for name in members])
                agree = MASK
                for name, value in zip(members, values):
                    agree &= MASK ^ (value ^ targets[name])
                works[level] = agree
            if works[0] | works[MASK] != MASK:
                continue
            care = works[0] ^ works[MASK]
            wanted_value = works[MASK] & care
            # Look for the needed function in the patched netlist, nearest the registers first
            match = None
            for member in members:
                for candidate in fanin_cone(patched, library, new.data_net(member), args.depth):
                    cell, pins = patched.instances[candidate]
                    for output in library[cell]["outputs"]:
                        if output in pins and (new.value(pins[output]) & care) == wanted_value:
                            match = pins[output]
                            break
                    if match:
                        break
                if match:
                    break
            if match:
                chosen = (net, match)
                break
        if not chosen:
            fail(f"{group}: no single routed net rectifies {len(members)} registers within depth {args.depth}")
        net, match = chosen
        before = len(edits["cells"])
        replacement = provide(match)
        loads = [load for load in routed.loads[net]]
        edits["moves"].append({"from": net, "to": replacement, "loads": loads})
        edits["groups"].append({"group": group, "registers": len(members), "net": net,
                                "patched_net": match, "cells_added": len(edits["cells"]) - before})
        print(f"find_patch: {group}: {len(members)} registers; routed net {net} "
              f"({len(loads)} loads) takes patched net {match}; {len(edits['cells']) - before} cells copied")

    # Sweep routed cells that no longer drive anything
    moved = {(name, pin) for move in edits["moves"] for name, pin in move["loads"]}
    used = defaultdict(int)
    for net, loads in routed.loads.items():
        used[net] = sum(1 for load in loads if load not in moved)
    for cell_edit in edits["cells"]:
        for pin, net in cell_edit["pins"].items():
            if pin in library[cell_edit["master"]]["inputs"]:
                used[net] += 1
    removed = []
    stack = [move["from"] for move in edits["moves"]]
    while stack:
        net = stack.pop()
        if used[net] > 0:
            continue
        driver = routed.driver.get(net)
        if not driver or driver[0] == "<port>" or driver[0] in removed:
            continue
        name = driver[0]
        cell, pins = routed.instances[name]
        info = library[cell]
        if info["compiled"] is None:
            continue
        if any(used[pins[out]] > 0 for out in info["outputs"] if out in pins):
            continue
        removed.append(name)
        for inp in info["inputs"]:
            if inp in pins:
                used[pins[inp]] -= 1
                stack.append(pins[inp])
    edits["removed"] = [{"name": name, "master": routed.instances[name][0]} for name in removed]

    # Report what the patch adds and removes
    added_masters = defaultdict(int)
    for cell_edit in edits["cells"]:
        added_masters[cell_edit["master"]] += 1
    print(f"find_patch: adds {len(edits['cells'])} cells: " +
          ", ".join(f"{count} {master}" for master, count in sorted(added_masters.items())))
    for cell_edit in edits["cells"]:
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(cell_edit["pins"].items()))
        print(f"find_patch:   add {cell_edit['name']} {cell_edit['master']} {pins}")
    print(f"find_patch: removes {len(removed)} cells")
    for entry in edits["removed"]:
        print(f"find_patch:   remove {entry['name']} {entry['master']}")
    for move in edits["moves"]:
        print(f"find_patch:   move {len(move['loads'])} loads of {move['from']} to {move['to']}")
    with open(args.out, "w") as handle:
        json.dump(edits, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by eco/find_patch.py from {args.routed} and {args.patched}\n")
        handle.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in edits["nets"]) + "}\n")
        handle.write("set eco_cells {\n")
        for cell_edit in edits["cells"]:
            pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(cell_edit["pins"].items()))
            handle.write(f"  {{{cell_edit['name']} {cell_edit['master']} {{{pins}}}}}\n")
        handle.write("}\nset eco_moves {\n")
        for move in edits["moves"]:
            loads = " ".join(f"{{{name}}} {{{pin}}}" for name, pin in move["loads"])
            handle.write(f"  {{{{{move['from']}}} {{{move['to']}}} {{{loads}}}}}\n")
        handle.write("}\nset eco_removed {\n" + "".join(f"  {{{entry['name']}}}\n" for entry in edits["removed"]) + "}\n")
    print(f"find_patch: wrote {args.out} and {args.tcl}")


if __name__ == "__main__":
    main()
