#!/usr/bin/env python3
# Scan chains traced in the netlist and shifted in simulation

import argparse
import re
import sys
from pathlib import Path

from four_state import ROOT, run_simulation, write_cell_models

TOP = "lombok_aqm"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
SPARE_NAME = re.compile(r"^spare_g\d+_")
STEP_LIMIT = 1000000
FOLLOW_DEPTH = 64


class CheckError(Exception):
    pass


def base_name(master):
    return CELL_SUFFIX.sub("", master)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.loads = {}
        self.drivers = {}

    def width(self, name):
        if name not in self.ranges:
            return [None]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net


def parse_range(tokens, position):
    # [msb:lsb] or [bit]
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        inside = tokens[position + 1:end]
        if len(inside) == 3 and inside[1] == ":":
            return (int(inside[0]), int(inside[2])), end + 1
        if len(inside) == 1:
            return (int(inside[0]), None), end + 1
        raise CheckError(f"can't read the range {' '.join(inside)}")
    return None, position


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(module, tokens, position):
    # Bits of an expression, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, _, value = token.partition("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        width = int(size) if size else 32
        if base == "b":
            text = digits.replace("_", "").rjust(width, "0")[-width:]
        else:
            number = int(digits.replace("_", ""), {"h": 16, "d": 10, "o": 8}[base])
            text = format(number, f"0{width}b")
        return [("constant", character) for character in text], position + 1
    if re.fullmatch(r"\d+", token):
        return [("constant", character) for character in format(int(token), "032b")], position + 1
    name = identifier(token)
    selection, position = parse_range(tokens, position + 1)
    if selection is None:
        return [(name, index) for index in module.width(name)], position
    msb, lsb = selection
    if lsb is None:
        return [(name, msb)], position
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)], position


def statements(tokens):
    # Split one module's tokens into statements at top-level semicolons
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def parse_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            end = tokens.index("endmodule", position)
            module = parse_module(tokens[position + 1:end])
            modules[module.name] = module
            position = end + 1
    return modules


def declare(module, words):
    kind = words[0]
    position = 1
    while position < len(words) and words[position] in ("wire", "reg", "logic", "signed"):
        position += 1
    selection, position = parse_range(words, position)
    for word in words[position:]:
        if word == ",":
            continue
        name = identifier(word)
        if selection is not None:
            module.ranges[name] = selection
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind


def split_commas(words):
    group = []
    for word in words + [","]:
        if word == ",":
            if group:
                yield group
            group = []
        else:
            group.append(word)


def parse_module(tokens):
    module = Module(identifier(tokens[0]))
    body = list(statements(tokens))
    header = body[0]

    # Take the ports, with directions where the header declares them
    if "(" in header:
        opening = header.index("(")
        if header[opening - 1] == "#":
            depth = 0
            for position in range(opening, len(header)):
                depth += {"(": 1, ")": -1}.get(header[position], 0)
                if depth == 0:
                    opening = header.index("(", position)
                    break
        closing = len(header) - 1 - header[::-1].index(")")
        direction = None
        selection = None
        for group in split_commas(header[opening + 1:closing]):
            if group[0] in ("input", "output", "inout"):
                direction = group[0]
                position = 1
                while group[position] in ("wire", "reg", "logic", "signed"):
                    position += 1
                selection, _ = parse_range(group, position)
            name = identifier(group[-1])
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if selection is not None:
                    module.ranges[name] = selection
    for words in body[1:]:
        if words and words[0] in DECLARATIONS:
            declare(module, words)

    # Read assignments and instances
    for words in body[1:]:
        if not words or words[0] in DECLARATIONS:
            continue
        if words[0] == "assign":
            equals = words.index("=")
            left, _ = parse_expression(module, words, 1)
            right, _ = parse_expression(module, words, equals + 1)
            for target, source in zip(left, right):
                if source[0] != "constant":
                    module.alias[module.find(target)] = module.find(source)
            continue
        master = identifier(words[0])
        position = 1
        if words[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(words[position], 0)
                position += 1
                if depth == 0:
                    break
        name = identifier(words[position])
        position += 1
        if words[position] != "(":
            raise CheckError(f"{module.name}: can't read the statement at {' '.join(words[:6])}")
        connections = {}
        position += 1
        while position < len(words) and words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise CheckError(f"{module.name}: instance {name} connects by position")
            pin = identifier(words[position + 1])
            position += 3
            if words[position] == ")":
                connections[pin] = []
            else:
                connections[pin], position = parse_expression(module, words, position)
            position += 1
        module.instances[name] = (master, connections)
    return module


def cell_pins(models_path):
    # Pin directions of every kit cell, from the run-time models
    directions = {}
    text = Path(models_path).read_text(errors="replace")
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.MULTILINE):
            for pin in names.split(","):
                pins[pin.strip()] = kind
        directions[match.group(1)] = pins
    return directions


def connect(modules, cells):
    # Index loads and drivers of every net bit
    for module in modules.values():
        for name, direction in module.directions.items():
            for index in module.width(name):
                net = module.find((name, index))
                if direction == "input":
                    module.drivers[net] = ("port", name, index)
                else:
                    module.loads.setdefault(net, []).append(("port", name, index))
        for instance, (master, connections) in module.instances.items():
            if master in modules:
                child = modules[master]
                directions = child.directions
                widths = {pin: child.width(pin) for pin in connections}
            elif master in cells:
                directions = cells[master]
                widths = {pin: [None] for pin in connections}
            else:
                directions = {}
                widths = {pin: list(range(len(bits) - 1, -1, -1)) if len(bits) > 1 else [None]
                          for pin, bits in connections.items()}
            for pin, bits in connections.items():
                indexes = widths[pin]
                if len(indexes) != len(bits):
                    raise CheckError(f"{module.name}/{instance}: pin {pin} has {len(indexes)} bits, "
                                     f"connected to {len(bits)}")
                for index, bit in zip(indexes, bits):
                    if bit[0] == "constant":
                        continue
                    net = module.find(bit)
                    if directions.get(pin) == "output":
                        module.drivers[net] = ("pin", instance, pin, index)
                    else:
                        module.loads.setdefault(net, []).append(("pin", instance, pin, index))


def pin_net(module, instance, pin, child=None, index=None):
    # Net on one bit of an instance's pin; a partition's bus pin by its declared index
    bits = module.instances[instance][1].get(pin, [])
    if child is not None and index is not None:
        indexes = child.width(pin)
        bits = [bits[indexes.index(index)]] if len(bits) == len(indexes) else []
    if not bits or bits[0][0] == "constant":
        return None
    return module.find(bits[0])


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def follow(self, module, net):
        # Chain sinks reachable from a net through buffers, inverters and lockup latches
        sinks = []
        stack = [(net, 0, 0, 0)]
        seen = set()
        while stack:
            current, inversions, latches, depth = stack.pop()
            if current in seen or depth > FOLLOW_DEPTH:
                continue
            seen.add(current)
            for load in module.loads.get(current, []):
                if load[0] == "port":
                    if load[1] == "scan_out":
                        sinks.append(("port", load[1], load[2], inversions, latches))
                    continue
                _, instance, pin, index = load
                master = module.instances[instance][0]
                if master in self.modules:
                    if pin == "scan_in":
                        sinks.append(("child", instance, index, inversions, latches))
                    continue
                cell = base_name(master)
                if cell.startswith("SDF") and pin == "SI":
                    sinks.append(("flop", instance, None, inversions, latches))
                elif (cell.startswith("BUF") or cell.startswith("HB")) and pin == "A":
                    stack.append((pin_net(module, instance, "Y"), inversions, latches, depth + 1))
                elif cell.startswith("INV") and pin == "A":
                    stack.append((pin_net(module, instance, "Y"), inversions + 1, latches, depth + 1))
                elif cell.startswith("DLL") and pin == "D":
                    stack.append((pin_net(module, instance, "Q"), inversions, latches + 1, depth + 1))
        return sinks

    def clock_root(self, module, net):
        # Walk back from a clock pin's net through buffers and clock gates to a port
        inversions = 0
        for _ in range(FOLLOW_DEPTH):
            driver = module.drivers.get(net)
            if driver is None:
                return f"undriven {net[0]}", inversions
            if driver[0] == "port":
                return driver[1], inversions
            _, instance, pin, _ = driver
            master = module.instances[instance][0]
            cell = base_name(master)
            if cell.startswith("BUF") or cell.startswith("HB") or cell.startswith("CKBUF"):
                net = pin_net(module, instance, "A")
            elif cell.startswith("INV") or cell.startswith("CKINV"):
                net = pin_net(module, instance, "A")
                inversions += 1
            elif cell.startswith("ICG"):
                net = pin_net(module, instance, "CLK")
            else:
                return f"{instance}/{pin}", inversions
        return "too deep", inversions

    def trace(self, name, chain):
        # Length, inversions, lockup latches and clocks of one chain of a module
        key = (name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[name]
        net = module.find(("scan_in", chain if module.ranges.get("scan_in") else None))
        length = 0
        inversions = 0
        latches = 0
        clocks = set()
        members = set()
        unlatched = []
        left = None
        for _ in range(STEP_LIMIT):
            sinks = self.follow(module, net)
            if len(sinks) != 1:
                where = "nothing" if not sinks else ", ".join(f"{sink[0]} {sink[1]}" for sink in sinks[:4])
                raise CheckError(f"{name} chain {chain}: after {length} flops the path reaches {where}")
            kind, target, index, extra_inversions, extra_latches = sinks[0]
            inversions += extra_inversions
            latches += extra_latches
            if left is not None and kind != "port" and extra_latches == 0:
                unlatched.append(left)
            left = None
            if kind == "port":
                if index != chain:
                    raise CheckError(f"{name} chain {chain}: ends at scan_out[{index}]")
                break
            if kind == "flop":
                if target in members:
                    raise CheckError(f"{name} chain {chain}: loops back to {target}")
                members.add(target)
                length += 1
                inversions += 1
                clock, clock_inversions = self.clock_root(module, pin_net(module, target, "CLK"))
                clocks.add(clock if clock_inversions % 2 == 0 else f"{clock} inverted")
                net = pin_net(module, target, "QN")
                continue
            child = self.modules[module.instances[target][0]]
            result = self.trace(child.name, index)
            length += result["length"]
            inversions += result["inversions"]
            latches += result["latches"]
            members.add(target)
            for clock in result["clocks"]:
                port = clock.split()[0]
                if port in child.directions:
                    root, clock_inversions = self.clock_root(module, pin_net(module, target, port, child, None))
                    clocks.add(root if clock_inversions % 2 == 0 else f"{root} inverted")
                else:
                    clocks.add(f"{target}/{clock}")
            left = target
            net = pin_net(module, target, "scan_out", child, index)
            if net is None:
                raise CheckError(f"{name} chain {chain}: {target} scan_out[{index}] is unconnected")
        result = {"length": length, "inversions": inversions, "latches": latches, "clocks": clocks,
                  "members": members, "unlatched": unlatched}
        self.cache[key] = result
        return result


def scan_flops(module, modules):
    """Scan flops of a module, and its spare flops, which stay off the chains"""
    names = {name for name, (master, _) in module.instances.items() if master not in modules and
             base_name(master).startswith("SDF")}
    spares = {name for name in names if SPARE_NAME.match(name)}
    return names - spares, spares


def main():
    parser = argparse.ArgumentParser(description="Scan chains traced in the netlist and shifted in simulation")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, help="folder for the file list, models and log")
    parser.add_argument("--level", required=True, help="module whose chains are shifted")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of the level, and of every partition under it")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating them")
    args = parser.parse_args()
    tag = "scan"

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not args.netlist:
            raise CheckError("no netlist given")
        for path in args.netlist:
            if not Path(path).is_file():
                raise CheckError(f"no netlist at {path}")
        models = write_cell_models(tag, work / "cells.v")
        cells = cell_pins(models)
        modules = parse_netlists(args.netlist)
        if args.level not in modules:
            raise CheckError(f"no module {args.level} in {' '.join(args.netlist)}")
        connect(modules, cells)
        top = modules[args.level]
        missing = sorted({master for master, _ in top.instances.values()
                          if master not in modules and master not in cells and not master.startswith("fake")})
        if missing:
            raise CheckError(f"{args.level} instantiates modules with no netlist: {' '.join(missing)}")
        if "scan_in" not in top.directions or "scan_out" not in top.directions:
            raise CheckError(f"{args.level} has no scan_in and scan_out ports")

        # Trace every chain, and see that every scan flop lies on one
        chains = sorted(top.width("scan_in"), key=lambda chain: -1 if chain is None else chain)
        walker = Chains(modules)
        traced = {}
        problems = []
        print(f"{tag}: {args.level} has {len(chains)} chains", flush=True)
        for chain in chains:
            result = walker.trace(args.level, chain)
            traced[chain] = result
            print(f"{tag}: chain {chain} traced: {result['length']} flops, {result['inversions']} inversions, "
                  f"{result['latches']} lockup latches, clock {' '.join(sorted(result['clocks']))}", flush=True)
        for name in sorted({name for name, _ in walker.cache}):
            module = modules[name]
            covered = set()
            for (owner, _), result in walker.cache.items():
                if owner == name:
                    covered |= {member for member in result["members"] if module.instances[member][0] not in modules}
            flops, spares = scan_flops(module, modules)
            print(f"{tag}: {name}: {len(covered & flops)} of {len(flops)} scan flops on its chains, "
                  f"{len(covered & spares)} of {len(spares)} spare flops", flush=True)
            if not flops <= covered:
                problems.append(f"{name}: {len(flops - covered)} of {len(flops)} scan flops on no chain")
            if covered & spares:
                problems.append(f"{name}: spare flops on a chain: {' '.join(sorted(covered & spares)[:5])}")
        for chain, result in traced.items():
            if len(result["clocks"]) != 1:
                problems.append(f"chain {chain} mixes clocks {' '.join(sorted(result['clocks']))}")
            elif next(iter(result["clocks"])) not in ("clk", "pclk"):
                problems.append(f"chain {chain} is clocked from {next(iter(result['clocks']))}")
            if result["length"] == 0:
                problems.append(f"chain {chain} holds no flop")
            for partition in result["unlatched"]:
                problems.append(f"chain {chain} leaves {partition} with no lockup latch")
        if problems:
            raise CheckError("; ".join(problems))
    except (CheckError, ValueError, IndexError, KeyError) as error:
        print(f"{tag}: FAIL {error}", flush=True)
        return 1
    if args.trace_only:
        print(f"{tag}: traced only, not simulated")
        return 0

    # Shift every chain in simulation
    pclk_mask = sum(1 << (chain or 0) for chain, result in traced.items() if "pclk" in result["clocks"])
    cycles = max(result["length"] for result in traced.values()) + 8
    list_path = work / "files.f"
    lines = [f"+define+SCAN_CHAINS={len(chains)}"]
    lines.append("+define+SCAN_TOP" if args.level == TOP else f"+define+SCAN_DUT={args.level}")
    lines += [str(Path(path).resolve()) for path in args.netlist]
    lines += [str(path) for path in sorted((ROOT / "macros").glob("*.v"))]
    lines += [str(models), str(ROOT / "tests" / "scan_shift_tb.sv")]
    list_path.write_text("\n".join(lines) + "\n")
    status, output = run_simulation(tag, args.simulator, list_path, "scan_shift_tb", work / "simulation.log",
                                    [f"+cycles={cycles}", f"+pclk_chains={pclk_mask:x}"])

    # Compare what came out with the trace
    problems = []
    seen = {}
    for line in output:
        match = re.match(r"scan: chain (\d+) on (\w+) length (\d+) inverted (\d)", line)
        if match:
            seen[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    for chain, result in traced.items():
        key = chain or 0
        expected = (next(iter(result["clocks"])), result["length"], result["inversions"] % 2)
        if key not in seen:
            problems.append(f"chain {key} did not shift")
        elif seen[key] != expected:
            problems.append(f"chain {key} shifted as {seen[key]}, traced as {expected}")
    if status != 0 or f"{tag}: PASS" not in output:
        problems.append(f"simulator exit {status}; log {work / 'simulation.log'}")
    if problems:
        for problem in problems:
            print(f"{tag}: FAIL {problem}")
        return 1
    print(f"{tag}: PASS {len(chains)} chains of {args.level} shift as traced", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
