#!/usr/bin/env python3
"""Cell map of a placed DEF, with chosen groups of cells in colour"""

import argparse
import fnmatch
import glob
import os
import re
import struct
import sys
import zlib

COLOURS = [(220, 30, 30), (30, 110, 230), (20, 160, 60), (230, 140, 0), (150, 40, 180), (0, 170, 170)]
BACKGROUND = (255, 255, 255)
OTHER_CELL = (200, 200, 200)
MACRO = (120, 120, 120)
OUTLINE = (0, 0, 0)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units, die, cells = 1000, None, []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and "PLACED" in line or match and "FIXED" in line:
                    name = match.group(1).replace("\\", "")
                    cells.append((name, match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return die, cells


def write_png(path, width, height, pixels, note):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of partitions or macros")
    parser.add_argument("--group", action="append", default=[], help="PATTERN[,PATTERN...] in colour, in order")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the cells' sizes and places
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    sizes = read_sizes(lefs + args.lef)
    die, cells = read_def(args.def_path)
    if not cells:
        sys.exit(f"FAIL no placed cells in {args.def_path}")
    x0, y0, x1, y1 = args.area if args.area else die
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        column0, column1 = max(0, int((left - x0) * args.scale)), min(width, int((right - x0) * args.scale) + 1)
        row0, row1 = max(0, int((y1 - top) * args.scale)), min(height, int((y1 - bottom) * args.scale) + 1)
        for row in range(row0, row1):
            start = (row * width + column0) * 3
            pixels[start:start + (column1 - column0) * 3] = bytes(colour) * (column1 - column0)

    # Draw macros, then other cells, then each group over them
    groups = [patterns.split(",") for patterns in args.group]
    counts = [0] * len(groups)
    coloured = []
    missing = set()
    for name, master, x, y in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        size = sizes[master]
        box = (x, y, x + size[0], y + size[1])
        index = next((i for i, patterns in enumerate(groups) if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if index is not None:
            counts[index] += 1
            coloured.append((box, COLOURS[index % len(COLOURS)]))
        elif size[0] > 5 and size[1] > 5:
            fill(*box, MACRO)
        else:
            fill(*box, OTHER_CELL)
    for box, colour in coloured:
        fill(*box, colour)
    if missing:
        sys.exit(f"FAIL no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")

    # Outline the die
    fill(die[0], die[1], die[2], die[1] + 1 / args.scale, OUTLINE)
    fill(die[0], die[3] - 1 / args.scale, die[2], die[3], OUTLINE)
    fill(die[0], die[1], die[0] + 1 / args.scale, die[3], OUTLINE)
    fill(die[2] - 1 / args.scale, die[1], die[2], die[3], OUTLINE)
    write_png(args.out, width, height, pixels, f"generated by scripts/cell_map.py from {args.def_path}")
    for patterns, count, index in zip(args.group, counts, range(len(groups))):
        print(f"cell map: {patterns} {count} cells in rgb{COLOURS[index % len(COLOURS)]}")
    if any(count == 0 for count in counts):
        sys.exit("FAIL a group matches no cell")
    print(f"cell map: wrote {args.out} ({width} x {height} px)")


if __name__ == "__main__":
    main()
