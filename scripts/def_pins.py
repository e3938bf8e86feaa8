"""Signal pins and partition placements of a routed DEF"""

import os
import re

PARTITIONS = ("aqm_bank", "aqm_decision")


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def statements(words):
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)


def orient_box(box, orient):
    """A pin shape's box turned by its placement orientation"""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die area, units, signal pins and partition placements of a DEF"""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    design = {"path": path, "units": None, "die": None, "pins": {}, "supplies": [], "partitions": {}}
    sections = {"PINS": [], "COMPONENTS": []}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")

    for words in statements(tokens("".join(sections["COMPONENTS"]))):
        if len(words) < 3 or words[0] != "-" or words[2] not in PARTITIONS:
            continue
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            design["partitions"][words[1]] = (words[2], None, None, None)
            continue
        index = words.index(status)
        design["partitions"][words[1]] = (words[2], status, (int(words[index + 2]), int(words[index + 3])),
                                          words[index + 5])

    for words in statements(tokens("".join(sections["PINS"]))):
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        location = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                numbers = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                shapes.append((words[index + 1], tuple(numbers)))
                index += 10
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                location = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
                continue
            index += 1
        if use in ("POWER", "GROUND"):
            design["supplies"].append(name)
            continue
        absolute = []
        if location:
            _, x, y, orient = location
            for layer, box in shapes:
                x1, y1, x2, y2 = orient_box(box, orient)
                absolute.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        design["pins"][name] = {"location": location, "shapes": tuple(shapes), "absolute": tuple(absolute)}
    return design


def pin_edge(pin, die):
    """Edge that a pin's shapes touch: west, east, south, north, or inside"""
    edges = set()
    for _, (x1, y1, x2, y2) in pin["absolute"]:
        if x1 <= die[0]:
            edges.add("west")
        if x2 >= die[2]:
            edges.add("east")
        if y1 <= die[1]:
            edges.add("south")
        if y2 >= die[3]:
            edges.add("north")
    if not pin["absolute"]:
        return "unplaced"
    return "/".join(sorted(edges)) if edges else "inside"
