"""Port timing arcs of an extracted Liberty model"""

import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word.startswith("//") or word == "\\\n":
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_groups(text):
    """Nested groups as (kind, arguments, attributes, children)"""
    stack = [("root", [], {}, [])]
    words = list(tokens(text))
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == ":":
            end = index + 2
            value = []
            while end < len(words) and words[end] != ";" and words[end] != "}":
                value.append(unquote(words[end]))
                end += 1
            stack[-1][2][word] = " ".join(value)
            index = end + 1 if end < len(words) and words[end] == ";" else end
            continue
        if index + 1 < len(words) and words[index + 1] == "(":
            end = index + 2
            arguments = []
            while words[end] != ")":
                if words[end] != ",":
                    arguments.append(unquote(words[end]))
                end += 1
            if end + 1 < len(words) and words[end + 1] == "{":
                stack.append((word, arguments, {}, []))
                index = end + 2
            else:
                stack[-1][2].setdefault(word, []).append(arguments)
                index = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
            continue
        index += 1
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return stack[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    """A lookup table over one or two indices, read as Liberty does"""

    def __init__(self, template, group):
        _, arguments, attributes, _ = group
        self.variables = template.get("variables", [])
        index_1 = attributes.get("index_1", template.get("index_1"))
        index_2 = attributes.get("index_2", template.get("index_2"))
        self.index_1 = numbers(index_1[0][0]) if isinstance(index_1, list) else None
        self.index_2 = numbers(index_2[0][0]) if isinstance(index_2, list) else None
        self.values = [numbers(row) for row in attributes["values"][0]]

    def lookup(self, **points):
        """Value at the named variables, bilinear inside the table and linear beyond it"""
        def axis(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            low, high = index[position], index[position + 1]
            return position, position + 1, (value - low) / (high - low)

        if not self.variables:
            return self.values[0][0]
        first = points[self.variables[0]]
        if len(self.variables) == 1:
            row = self.values[0]
            low, high, weight = axis(self.index_1, first)
            return row[low] + weight * (row[high] - row[low])
        second = points[self.variables[1]]
        low_1, high_1, weight_1 = axis(self.index_1, first)
        low_2, high_2, weight_2 = axis(self.index_2, second)
        values = self.values
        near = values[low_1][low_2] + weight_2 * (values[low_1][high_2] - values[low_1][low_2])
        far = values[high_1][low_2] + weight_2 * (values[high_1][high_2] - values[high_1][low_2])
        return near + weight_1 * (far - near)


def expand_bus(arguments, buses, types):
    bus_type = types.get(buses.get(arguments[0]))
    if bus_type is None:
        return [arguments[0]]
    low, high = sorted((bus_type["bit_from"], bus_type["bit_to"]))
    return [f"{arguments[0]}[{bit}]" for bit in range(low, high + 1)]


def read_model(path, cell_name):
    """Pins and timing arcs of one cell: {pin: {direction, capacitance, arcs: [...]}}"""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        root = parse_groups(handle.read())
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise ValueError(f"{path} holds no library")
    templates = {}
    types = {}
    for group in library[3]:
        kind, arguments, attributes, _ = group
        if kind.endswith("_template"):
            variables = [attributes[key] for key in ("variable_1", "variable_2", "variable_3") if key in attributes]
            templates[arguments[0]] = {"variables": variables, "index_1": attributes.get("index_1"),
                                       "index_2": attributes.get("index_2")}
        elif kind == "type":
            types[arguments[0]] = {"bit_from": int(attributes["bit_from"]), "bit_to": int(attributes["bit_to"])}
    cell = next((group for group in library[3] if group[0] == "cell" and group[1][0] == cell_name), None)
    if cell is None:
        raise ValueError(f"{path} has no cell {cell_name}")

    pins = {}
    buses = {}
    for group in cell[3]:
        kind, arguments, attributes, children = group
        if kind not in ("pin", "bus"):
            continue
        if kind == "bus":
            buses[arguments[0]] = attributes.get("bus_type")
        members = [group] if kind == "pin" else [child for child in children if child[0] == "pin"] or [group]
        for member in members:
            _, member_arguments, member_attributes, member_children = member
            if member is group and kind == "bus":
                names = expand_bus(arguments, buses, types)
            else:
                names = member_arguments
            for name in names:
                pin = pins.setdefault(name, {"direction": member_attributes.get("direction", attributes.get("direction")),
                                             "capacitance": float(member_attributes.get("capacitance", 0) or 0),
                                             "arcs": []})
                for timing in member_children:
                    if timing[0] != "timing":
                        continue
                    _, _, timing_attributes, tables = timing
                    arc = {"related_pin": timing_attributes.get("related_pin"),
                           "type": timing_attributes.get("timing_type", "combinational"),
                           "early": "sdf_cond" in timing_attributes,
                           "tables": {}}
                    for table in tables:
                        template = templates.get(table[1][0] if table[1] else "scalar", {"variables": []})
                        arc["tables"][table[0]] = Table(template, table)
                    pin["arcs"].append(arc)
    return pins
