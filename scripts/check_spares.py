#!/usr/bin/env python3
# Spare cell groups of each level

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP = "lombok_aqm"
SHARE_LOW_PCT = 1.0
SHARE_HIGH_PCT = 2.0
MEMBER = re.compile(r"^spare_g(\d+)_(\d+|tie)$")
PHYSICAL_SUBCLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "FEEDTHRU"}
TIE_SUBCLASSES = {"TIEHIGH", "TIELOW"}
SUPPLY_USES = {"POWER", "GROUND"}

# A clock is traced back through buffers and inverters by their one input,
# and through clock gates by their clock input
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_DEPTH_LIMIT = 64


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path).read_text(errors="replace")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self):
        return [pin for pin, (_, use) in self.pins.items() if use not in SUPPLY_USES]

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in SUPPLY_USES]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction in ("OUTPUT", "INOUT") and use not in SUPPLY_USES]

    def clock_pins(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use == "CLOCK"]


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index):
    # Skip to the bare END that closes an OBS or PORT block
    while index < len(tokens) and tokens[index] != "END":
        index = skip_statement(tokens, index)
    return index + 1


def read_lef(path, masters):
    text = re.sub(r"#[^\n]*", " ", read_text(path, "LEF"))
    tokens = text.replace(";", " ; ").split()
    index = 0
    found = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "PROPERTYDEFINITIONS":
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1:index + 2] == [token]):
                index += 1
            index += 2
        elif token == "MACRO":
            index = read_macro(tokens, index + 2, Master(tokens[index + 1]), path, masters)
            found += 1
        else:
            index += 1
    if found == 0:
        raise CheckError(f"LEF {path} defines no MACRO")
    return found


def read_macro(tokens, index, master, path, masters):
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1:index + 2] == [master.name]:
            if master.kind is None or (master.kind == "CORE" and master.width is None):
                raise CheckError(f"LEF {path}: {master.name} has no CLASS or SIZE")
            masters[master.name] = master
            return index + 2
        if token == "CLASS":
            end = skip_statement(tokens, index)
            words = tokens[index + 1:end - 1]
            master.kind = words[0] if words else None
            master.subclass = words[1] if len(words) > 1 else None
            index = end
        elif token == "SIZE":
            try:
                master.width = float(tokens[index + 1])
                master.height = float(tokens[index + 3])
            except (IndexError, ValueError):
                raise CheckError(f"LEF {path}: unreadable SIZE of {master.name}")
            index = skip_statement(tokens, index)
        elif token == "PIN":
            index = read_pin(tokens, index + 2, tokens[index + 1], master, path)
        elif token == "OBS":
            index = skip_block(tokens, index + 1)
        else:
            index = skip_statement(tokens, index)
    raise CheckError(f"LEF {path}: {master.name} has no END")


def read_pin(tokens, index, pin, master, path):
    direction = None
    use = "SIGNAL"
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1:index + 2] == [pin]:
            if direction is None:
                raise CheckError(f"LEF {path}: pin {master.name}/{pin} has no DIRECTION")
            master.pins[pin] = (direction, use)
            return index + 2
        if token == "DIRECTION":
            direction = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif token == "USE":
            use = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif token == "PORT":
            index = skip_block(tokens, index + 1)
        else:
            index = skip_statement(tokens, index)
    raise CheckError(f"LEF {path}: pin {master.name}/{pin} has no END")


def def_section(text, name, path):
    match = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;(.*?)^[ \t]*END[ \t]+{name}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"{path} has no complete {name} section")
    records = [record.strip() for record in match.group(2).split(";")]
    records = [record for record in records if record]
    if len(records) != int(match.group(1)):
        raise CheckError(f"{path} declares {match.group(1)} {name} and lists {len(records)}")
    return records


class Layout:
    def __init__(self, path):
        text = read_text(path, "DEF")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
        if not units:
            raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))

        # Components with their placement in microns
        self.components = {}
        for record in def_section(text, "COMPONENTS", path):
            words = record.split()
            if len(words) < 3 or words[0] != "-":
                raise CheckError(f"{path}: unreadable component '{record[:80]}'")
            place = None
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    try:
                        if words[position + 1] != "(" or words[position + 4] != ")":
                            raise ValueError
                        x = int(words[position + 2]) / self.units
                        y = int(words[position + 3]) / self.units
                        place = (x, y, words[position + 5])
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}: unreadable placement '{record[:80]}'")
            self.components[unescape(words[1])] = (words[2], place)

        # Port directions
        self.ports = {}
        for record in def_section(text, "PINS", path):
            words = record.split()
            if len(words) < 2 or words[0] != "-":
                raise CheckError(f"{path}: unreadable pin '{record[:80]}'")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.ports[unescape(words[1])] = direction

        # Net connections, without the wiring after the first option
        self.nets = {}
        self.net_of = {}
        for record in def_section(text, "NETS", path):
            head = re.split(r"\s\+\s*(?!SYNTHESIZED)[A-Z]", record, maxsplit=1)[0]
            words = head.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) < 2 or words[0] != "-":
                raise CheckError(f"{path}: unreadable net '{record[:80]}'")
            net = unescape(words[1])
            connections = []
            index = 2
            while index < len(words):
                try:
                    close = words.index(")", index)
                except ValueError:
                    close = -1
                if words[index] != "(" or close < index + 3:
                    raise CheckError(f"{path}: unreadable connection in net {net}")
                instance = words[index + 1]
                pin = unescape(words[index + 2])
                connection = ("PIN", pin) if instance == "PIN" else (unescape(instance), pin)
                connections.append(connection)
                self.net_of[connection] = net
                index = close + 1
            self.nets[net] = connections


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam"}


def verilog_net(tokens, index, path):
    # One connected net: a plain or escaped name with an optional bit, or a constant
    token = tokens[index]
    if token.startswith("\\"):
        name = token[1:]
    elif re.match(r"[A-Za-z_]", token) or re.match(r"\d*'", token):
        name = token
    else:
        raise CheckError(f"{path}: unreadable net at '{' '.join(tokens[index:index + 6])}'")
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        name += "[" + "".join(tokens[index + 1:close]) + "]"
        index = close + 1
    return name, index


def verilog_expression(tokens, index, path):
    if tokens[index] == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            part, index = verilog_expression(tokens, index, path)
            nets += part
            if tokens[index] == ",":
                index += 1
        return nets, index + 1
    name, index = verilog_net(tokens, index, path)
    return [name], index


def read_netlist(path, level):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    instances = None
    index = 0
    try:
        while index < len(tokens):
            if tokens[index] != "module":
                raise CheckError(f"{path}: unexpected '{tokens[index]}' outside a module")
            name = unescape(tokens[index + 1].lstrip("\\"))
            index = tokens.index(";", index) + 1
            found = {}
            while tokens[index] != "endmodule":
                if tokens[index] in DECLARATIONS:
                    index = tokens.index(";", index) + 1
                    continue
                index = read_instance(tokens, index, found, path)
            index += 1
            if name == level:
                instances = found
    except (IndexError, ValueError):
        raise CheckError(f"{path} ends inside a statement")
    if instances is None:
        raise CheckError(f"{path} does not define {level}")
    return instances


def read_instance(tokens, index, found, path):
    master = tokens[index]
    index += 1
    if tokens[index] == "#":
        depth = 0
        index += 1
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            index += 1
            if depth == 0:
                break
    name = unescape(tokens[index].lstrip("\\"))
    index += 1
    if tokens[index] != "(":
        raise CheckError(f"{path}: unreadable statement at '{master} {name} {tokens[index]}'")
    index += 1
    pins = {}
    while tokens[index] != ")":
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise CheckError(f"{path}: unreadable connection of {name} at '{' '.join(tokens[index:index + 4])}'")
        pin = tokens[index + 1].lstrip("\\")
        index += 3
        nets = []
        if tokens[index] != ")":
            nets, index = verilog_expression(tokens, index, path)
        if tokens[index] != ")":
            raise CheckError(f"{path}: unreadable connection {name}/{pin}")
        index += 1
        if nets:
            pins[pin] = nets
        if tokens[index] == ",":
            index += 1
    if tokens[index + 1] != ";":
        raise CheckError(f"{path}: instance {name} does not end with ';'")
    found[name] = (master, pins)
    return index + 2


def centre(master, place):
    x, y, orient = place
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


class Level:
    def __init__(self, name, def_path, netlist_path, masters, mix, tie_cell, reach, clock_port):
        self.name = name
        self.def_path = def_path
        self.netlist_path = netlist_path
        self.masters = masters
        self.mix = mix
        self.tie_cell = tie_cell
        self.reach = reach
        self.clock_port = clock_port
        self.misses = []
        self.warnings = []
        self.facts = {}

    def miss(self, message):
        self.misses.append(f"{self.name}: {message}")

    def master(self, instance):
        if instance not in self.layout.components:
            raise CheckError(f"{self.def_path}: a net connects {instance}, which is no component")
        return self.masters[self.layout.components[instance][0]]

    def load(self):
        print(f"spares: {self.name}: reading {self.def_path}", flush=True)
        self.layout = Layout(self.def_path)
        print(f"spares: {self.name}: reading {self.netlist_path}", flush=True)
        self.netlist = read_netlist(self.netlist_path, self.name)
        self.sort_components()
        self.check_groups()

    def run(self):
        self.load()
        self.check_reach()
        self.check_ties()
        self.check_outputs()
        self.check_clocks()
        self.check_netlist()

    def sort_components(self):
        unknown = sorted({master for master, _ in self.layout.components.values() if master not in self.masters})
        if unknown:
            raise CheckError(f"{self.def_path}: no LEF given for {', '.join(unknown[:5])}")
        self.logic = []
        self.ties = 0
        self.physical = 0
        self.blocks = 0
        self.groups = defaultdict(dict)
        for name, (master_name, place) in self.layout.components.items():
            master = self.masters[master_name]
            member = MEMBER.match(name)
            if master.kind != "CORE":
                self.blocks += 1
            elif member:
                self.groups[int(member.group(1))][member.group(2)] = name
            elif name.startswith("spare_") and master.subclass in TIE_SUBCLASSES:
                self.ties += 1
            elif name.startswith("spare_"):
                self.miss(f"{name} is named as a spare but fits no group")
            elif master.subclass in PHYSICAL_SUBCLASSES or not master.signal_pins():
                self.physical += 1
            elif master.subclass in TIE_SUBCLASSES or master_name.startswith("TIE"):
                self.ties += 1
            else:
                self.logic.append(name)
        self.spares = [name for members in self.groups.values() for name in members.values()]
        self.cells = len(self.logic) + self.ties + len(self.spares)
        print(f"spares: {self.name}: {self.cells} standard cells ({len(self.logic)} logic, {self.ties} tie, "
              f"{len(self.spares)} spare), {self.physical} physical-only cells and {self.blocks} blocks left out",
              flush=True)

    def check_groups(self):
        self.complete = []
        for group in sorted(self.groups):
            members = self.groups[group]
            faults = []
            for index, wanted in enumerate(self.mix):
                name = members.get(str(index))
                if name is None:
                    faults.append(f"no spare_g{group}_{index} ({wanted})")
                elif self.layout.components[name][0] != wanted:
                    faults.append(f"spare_g{group}_{index} is {self.layout.components[name][0]}, not {wanted}")
            for key, name in members.items():
                if key != "tie" and int(key) >= len(self.mix):
                    faults.append(f"{name} is beyond the mix of {len(self.mix)}")
            tie = members.get("tie")
            if tie is None:
                faults.append(f"no spare_g{group}_tie ({self.tie_cell})")
            elif self.layout.components[tie][0] != self.tie_cell:
                faults.append(f"{tie} is {self.layout.components[tie][0]}, not {self.tie_cell}")
            for name in members.values():
                if self.layout.components[name][1] is None:
                    faults.append(f"{name} is not placed")
            if faults:
                self.miss(f"group {group} is incomplete: {', '.join(faults)}")
            else:
                self.complete.append(group)
        if not self.groups:
            self.miss("no spare groups")
        self.facts["groups"] = len(self.groups)
        self.facts["complete"] = len(self.complete)

        spares = len(self.spares)
        share = 100.0 * spares / self.cells if self.cells else 0.0
        self.facts["share"] = share
        if not SHARE_LOW_PCT <= share <= SHARE_HIGH_PCT:
            self.warnings.append(f"{self.name}: spares are {share:.2f}% of the standard cells, outside the "
                                 f"{SHARE_LOW_PCT:g}% to {SHARE_HIGH_PCT:g}% aimed at")
        print(f"spares: {self.name}: {len(self.groups)} groups, {len(self.complete)} complete, "
              f"{spares} spare cells ({share:.2f}%)", flush=True)

    def distances(self, complete):
        # Distance to a group is to its farthest member, so that every cell
        # type of the mix lies within it. Squared, for each placed logic cell
        # and each group given.
        groups = []
        for group in complete:
            points = [centre(self.master(name), self.layout.components[name][1])
                      for key, name in self.groups[group].items() if key != "tie"]
            groups.append(points)
        found = []
        for name in self.logic:
            place = self.layout.components[name][1]
            if place is None:
                continue
            x, y = centre(self.master(name), place)
            found.append((name, [max((x - px) ** 2 + (y - py) ** 2 for px, py in points) for points in groups]))
        return found

    def farthest(self, complete, distances=None):
        # Logic cell farthest from its nearest group, and that distance
        columns = [index for index, group in enumerate(self.complete) if group in complete]
        worst = (-1.0, None)
        if not columns:
            return worst
        for name, row in distances or self.distances(self.complete):
            nearest = min(row[column] for column in columns)
            if nearest > worst[0]:
                worst = (nearest, name)
        return math.sqrt(max(worst[0], 0.0)), worst[1]

    def reach_miss(self, distance, name):
        return f"{name} is {distance:.1f} um from the nearest complete group, beyond the {self.reach:g} um reach"

    def check_reach(self):
        unplaced = [name for name in self.logic if self.layout.components[name][1] is None]
        if unplaced:
            self.miss(f"{len(unplaced)} logic cells are not placed, such as {unplaced[0]}")
        if not self.complete:
            self.miss("no complete group, so no logic cell is within reach")
            return
        distance, name = self.farthest(self.complete)
        if name is None:
            self.miss("no placed logic cell to measure")
            return
        self.facts["reach"] = (distance, name)
        if distance > self.reach:
            self.miss(self.reach_miss(distance, name))
        print(f"spares: {self.name}: farthest logic cell {name} is {distance:.1f} um from a complete group "
              f"(reach {self.reach:g} um)", flush=True)

    def pin_text(self, connection):
        return f"port {connection[1]}" if connection[0] == "PIN" else f"{connection[0]}/{connection[1]}"

    def is_input(self, connection):
        if connection[0] == "PIN":
            return self.layout.ports.get(connection[1]) == "OUTPUT"
        pins = self.master(connection[0]).pins
        if connection[1] not in pins:
            raise CheckError(f"{self.def_path}: {connection[1]} is no pin of {connection[0]}")
        return pins[connection[1]][0] in ("INPUT", "INOUT")

    def is_driver(self, connection):
        if connection[0] == "PIN":
            return self.layout.ports.get(connection[1]) in ("INPUT", "INOUT")
        pins = self.master(connection[0]).pins
        if connection[1] not in pins:
            raise CheckError(f"{self.def_path}: {connection[1]} is no pin of {connection[0]}")
        return pins[connection[1]][0] in ("OUTPUT", "INOUT")

    def own_tie(self, net):
        """A net that one tie cell drives for spare inputs alone, as the flow's tie repair gives a free spare flop"""
        spares = set(self.spares)
        drivers = []
        for connection in self.layout.nets.get(net, []):
            if self.is_driver(connection):
                drivers.append(connection)
            elif connection[0] not in spares:
                return False
        return (len(drivers) == 1 and drivers[0][0] != "PIN" and
                self.master(drivers[0][0]).subclass in TIE_SUBCLASSES)

    def check_ties(self):
        tied = 0
        own = 0
        for group, members in sorted(self.groups.items()):
            tie_net = f"spare_g{group}_tie_lo"
            allowed = set()
            for key, name in members.items():
                if key == "tie":
                    continue
                master = self.master(name)
                for pin in master.inputs():
                    if pin in master.clock_pins():
                        continue
                    allowed.add((name, pin))
                    net = self.layout.net_of.get((name, pin))
                    if net is None:
                        self.miss(f"{name}/{pin} is unconnected, not on {tie_net}")
                    elif net == tie_net:
                        tied += 1
                    elif self.own_tie(net):
                        tied += 1
                        own += 1
                    else:
                        self.miss(f"{name}/{pin} is on net {net}, not {tie_net}")

            # The group's own tie cell drives the net, and only its spares load it
            tie = members.get("tie")
            if tie is not None:
                outputs = self.master(tie).outputs()
                if self.master(tie).subclass not in TIE_SUBCLASSES or len(outputs) != 1:
                    self.miss(f"{tie} ({self.master(tie).name}) is no tie cell")
                else:
                    net = self.layout.net_of.get((tie, outputs[0]))
                    if net != tie_net:
                        self.miss(f"{tie}/{outputs[0]} drives {net or 'nothing'}, not {tie_net}")
                    allowed.add((tie, outputs[0]))
            for connection in self.layout.nets.get(tie_net, []):
                if connection in allowed:
                    continue
                if self.is_driver(connection):
                    self.miss(f"{tie_net} is also driven by {self.pin_text(connection)}")
                else:
                    self.miss(f"{tie_net} also reaches {self.pin_text(connection)}")
        self.facts["tied"] = tied
        print(f"spares: {self.name}: {tied} spare inputs tied, {own} of them by a tie cell of their own", flush=True)

    def check_outputs(self):
        outputs = 0
        for name in self.spares:
            if MEMBER.match(name).group(2) == "tie":
                continue
            for pin in self.master(name).outputs():
                outputs += 1
                net = self.layout.net_of.get((name, pin))
                if net is None:
                    continue
                for connection in self.layout.nets[net]:
                    if connection == (name, pin):
                        continue
                    if connection[0] == "PIN":
                        self.miss(f"{name}/{pin} drives port {connection[1]}")
                    elif self.is_input(connection) and not self.is_driver(connection):
                        self.miss(f"{name}/{pin} drives {self.pin_text(connection)}")
                    else:
                        self.miss(f"{name}/{pin} shares net {net} with {self.pin_text(connection)}")
        print(f"spares: {self.name}: {outputs} spare outputs looked at for loads", flush=True)

    def trace_clock(self, net):
        # Follow the net's driver back to the clock port, and return the
        # number of cells passed or a reason
        seen = set()
        for depth in range(CLOCK_DEPTH_LIMIT):
            connections = self.layout.nets.get(net, [])
            if ("PIN", self.clock_port) in connections:
                return depth, None
            if net in seen:
                return None, f"net {net} is in a loop"
            seen.add(net)
            drivers = [connection for connection in connections if self.is_driver(connection)]
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            instance, _ = drivers[0]
            if instance == "PIN":
                return None, f"traces to port {drivers[0][1]}, not to port {self.clock_port}"
            master = self.master(instance)
            if CLOCK_GATE.match(master.name) and len(master.clock_pins()) == 1:
                follow = master.clock_pins()[0]
            elif CLOCK_BUFFER.match(master.name) and len(master.inputs()) == 1:
                follow = master.inputs()[0]
            else:
                return None, f"traces to {instance} ({master.name}), not to port {self.clock_port}"
            net = self.layout.net_of.get((instance, follow))
            if net is None:
                return None, f"traces to {instance}/{follow}, which is unconnected"
        return None, f"passes more than {CLOCK_DEPTH_LIMIT} cells"

    def check_clocks(self):
        flops = 0
        depths = Counter()
        for name in self.spares:
            for pin in self.master(name).clock_pins():
                flops += 1
                net = self.layout.net_of.get((name, pin))
                if net is None:
                    self.miss(f"{name}/{pin} is unconnected")
                    continue
                depth, reason = self.trace_clock(net)
                if reason:
                    self.miss(f"{name}/{pin} {reason}")
                else:
                    depths[depth] += 1
        self.facts["flops"] = flops
        levels = ", ".join(f"{count} after {depth} cells" for depth, count in sorted(depths.items()))
        print(f"spares: {self.name}: {flops} spare flop clocks traced to port {self.clock_port}"
              f"{': ' + levels if levels else ''}", flush=True)

    def check_netlist(self):
        in_def = set(self.spares)
        in_netlist = {name for name in self.netlist if MEMBER.match(name)}
        for name in sorted(in_def - in_netlist):
            self.miss(f"{name} is in the DEF but not in the netlist")
        for name in sorted(in_netlist - in_def):
            self.miss(f"{name} is in the netlist but not in the DEF")
        for name in sorted(in_def & in_netlist):
            master, pins = self.netlist[name]
            if master != self.layout.components[name][0]:
                self.miss(f"{name} is {self.layout.components[name][0]} in the DEF and {master} in the netlist")
                continue
            for pin in self.master(name).signal_pins():
                in_layout = self.layout.net_of.get((name, pin))
                nets = pins.get(pin, [])
                if len(nets) > 1:
                    self.miss(f"{name}/{pin} has {len(nets)} nets in the netlist")
                    continue
                connected = nets[0] if nets else None
                if connected != in_layout:
                    self.miss(f"{name}/{pin} is on {in_layout or 'nothing'} in the DEF and on "
                              f"{connected or 'nothing'} in the netlist")
            for pin in set(pins) - set(self.master(name).pins):
                self.miss(f"{name} has no pin {pin}, which the netlist connects")
        print(f"spares: {self.name}: {len(in_def & in_netlist)} spares compared between DEF and netlist", flush=True)


def inventory(levels, masters_wanted):
    names = [level.name for level in levels]
    print(f"{'master':<24} " + " ".join(f"{name:>13}" for name in names))
    counts = {level.name: Counter(level.layout.components[name][0] for name in level.spares) for level in levels}
    masters = sorted(set(masters_wanted) | {master for count in counts.values() for master in count})
    for master in masters:
        print(f"{master:<24} " + " ".join(f"{counts[name][master]:>13}" for name in names))
    print(f"{'spare cells':<24} " + " ".join(f"{len(level.spares):>13}" for level in levels))
    print(f"{'groups (complete)':<24} " + " ".join(
        f"{str(level.facts['groups']) + ' (' + str(level.facts['complete']) + ')':>13}" for level in levels))
    print(f"{'standard cells':<24} " + " ".join(f"{level.cells:>13}" for level in levels))
    print(f"{'spare share %':<24} " + " ".join(f"{level.facts['share']:>13.2f}" for level in levels))
    print(f"{'farthest reach um':<24} " + " ".join(
        f"{level.facts['reach'][0] if 'reach' in level.facts else float('nan'):>13.1f}" for level in levels))


def pairs(entries, option):
    found = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if not path:
            raise CheckError(f"{option} wants LEVEL=PATH, not {entry}")
        found[level] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of each level on its DEF and netlist")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=PATH of a placed DEF")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH of that layout's netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro or partition LEF")
    parser.add_argument("--partition-cells", required=True, help="masters of one group in a partition")
    parser.add_argument("--top-cells", required=True, help=f"masters of one group in {TOP}")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--clock-port", default="clk")
    args = parser.parse_args()

    levels = []
    try:
        defs = pairs(args.defs, "--def")
        netlists = pairs(args.netlist, "--netlist")
        if not defs or set(defs) != set(netlists):
            raise CheckError(f"every level wants a DEF and a netlist: DEF for {sorted(defs)}, "
                             f"netlist for {sorted(netlists)}")
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        print(f"spares: {len(masters)} masters from {len(args.lef)} LEF files", flush=True)
        mixes = {"partition": args.partition_cells.split(), "top": args.top_cells.split()}
        for mix in mixes.values():
            unknown = [master for master in mix + [args.tie_cell] if master not in masters]
            if not mix or unknown:
                raise CheckError(f"the mix names masters with no LEF: {' '.join(unknown) or 'none given'}")
        for name, path in defs.items():
            mix = mixes["top" if name == TOP else "partition"]
            level = Level(name, path, netlists[name], masters, mix, args.tie_cell, args.reach_um, args.clock_port)
            level.run()
            levels.append(level)
    except CheckError as error:
        print(f"spares: FAIL {error}")
        return 1

    inventory(levels, set(mixes["partition"] + mixes["top"] + [args.tie_cell]))
    for level in levels:
        for warning in level.warnings:
            print(f"spares: WARNING {warning}")
    misses = [miss for level in levels for miss in level.misses]
    for miss in misses:
        print(f"spares: FAIL {miss}")
    if misses:
        print(f"spares: FAIL {len(misses)} miss(es) in {len(levels)} level(s)")
        return 1
    print(f"spares: PASS {', '.join(level.name for level in levels)}: every group complete, tied, unloaded, "
          f"clocked from port {args.clock_port}, within {args.reach_um:g} um and matching its netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
