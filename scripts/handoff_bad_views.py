#!/usr/bin/env python3
# Spoiled copy of the hand-off views

import argparse
import hashlib
import re
import sys
from pathlib import Path

TOP = "lombok_aqm"
MOVED_PIN = "apb_psel"
CHANGED_PIN = "req0_valid"
ARC_STEP_PS = 10.0
SLOPE_PIN = "req1_valid"
SLOPE_FROM_PS = 40.0
SLOPE_PS_PER_PS = 0.25


def shift_values(match):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + ARC_STEP_PS:g}", match.group(2))
    return match.group(1) + values


def spoil_def(build_root, def_path, bad_build):
    """Link every file of the build into bad_build, but copy the routed DEF
    with one component moved by one placement site."""
    source = (build_root / def_path).resolve()
    if not source.is_file():
        sys.exit(f"handoff-bad: no DEF at {source}")
    folder = bad_build
    for part in def_path.parts[:-1]:
        level = folder.relative_to(bad_build)
        for entry in (build_root / level).iterdir():
            if entry.name != part and not (folder / entry.name).exists():
                (folder / entry.name).symlink_to(entry.resolve())
        folder = folder / part
        folder.mkdir(parents=True, exist_ok=True)
    for entry in source.parent.iterdir():
        if entry.name != source.name and not (folder / entry.name).exists():
            (folder / entry.name).symlink_to(entry.resolve())
    text = source.read_text()
    text, count = re.subn(r"(\+ PLACED \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 54}",
                          text, count=1)
    if count != 1:
        sys.exit(f"handoff-bad: no placed component in {source}")
    (folder / source.name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Spoil a copy of the hand-off views in three ways")
    parser.add_argument("--views", required=True, help="folder holding the copy")
    parser.add_argument("--build-root", help="build folder whose routed DEF is spoiled in a copy")
    parser.add_argument("--def", dest="def_path", help="the routed DEF, under --build-root")
    parser.add_argument("--bad-build", help="folder for the copy: links to --build-root, and the spoiled DEF")
    args = parser.parse_args()
    views = Path(args.views)
    if args.bad_build:
        spoil_def(Path(args.build_root), Path(args.def_path), Path(args.bad_build))

    # Move one pin of the abstract by two manufacturing grids
    lef = views / f"{TOP}.lef"
    text = lef.read_text()
    pattern = rf"(  PIN {re.escape(MOVED_PIN)}\n.*?RECT\s+)(\S+)"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 0.008:g}",
                          text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"handoff-bad: no shape of {MOVED_PIN} in {lef}")
    lef.write_text(text)

    # Make one setup arc slower at every table point
    lib = views / f"{TOP}_slow.lib"
    text = lib.read_text()
    start = text.index(f'pin("{CHANGED_PIN}")')
    setup = text.index("timing_type : setup_rising;", start)
    block = re.compile(r"(rise_constraint\([^)]*\) \{\s*values\()([^;]*)")
    match = block.search(text, setup)
    if match is None:
        sys.exit(f"handoff-bad: no setup arc of {CHANGED_PIN} in {lib}")
    text = text[:match.start()] + shift_values(match) + text[match.end():]
    lib.write_text(text)

    # Steepen another setup arc above 40 ps of data slew alone, so that the
    # table keeps its figure at the check's first point and is 10 ps slower
    # at 80 ps
    start = text.index(f'pin("{SLOPE_PIN}")')
    setup = text.index("timing_type : setup_rising;", start)
    block = re.compile(r"(rise_constraint\(([^)]*)\) \{\s*values\()([^;]*)")
    match = block.search(text, setup)
    if match is None:
        sys.exit(f"handoff-bad: no setup arc of {SLOPE_PIN} in {lib}")
    template = re.search(rf"lu_table_template\({re.escape(match.group(2))}\) \{{(.*?)\}}", text, re.S)
    index_2 = re.search(r'index_2\("([^"]*)"\)', template.group(1)) if template else None
    if index_2 is None:
        sys.exit(f"handoff-bad: no second index for the setup arc of {SLOPE_PIN} in {lib}")
    slews = [float(word) for word in index_2.group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', match.group(3))
    steep = []
    for row in rows:
        values = [float(word) for word in row.split(",")]
        if len(values) != len(slews):
            sys.exit(f"handoff-bad: a row of the setup arc of {SLOPE_PIN} does not fit its template")
        steep.append(",".join(f"{value + SLOPE_PS_PER_PS * max(0.0, slew - SLOPE_FROM_PS):g}"
                              for value, slew in zip(values, slews)))
    text = text[:match.start(3)] + ",\\\n".join(f'"{row}"' for row in steep) + ")" + \
        text[match.end(3):].lstrip(")")
    lib.write_text(text)

    # Change one byte in the middle of the GDS
    gds = views / f"{TOP}.gds"
    data = bytearray(gds.read_bytes())
    data[len(data) // 2] ^= 0x01
    gds.write_bytes(bytes(data))

    # List the spoiled files' own digests, so that only the comparisons fail
    lines = []
    for line in (views / "SHA256SUMS").read_text().splitlines():
        _, _, name = line.partition("  ")
        lines.append(f"{hashlib.sha256((views / name).read_bytes()).hexdigest()}  {name}")
    (views / "SHA256SUMS").write_text("\n".join(lines) + "\n")
    print(f"handoff-bad: moved {MOVED_PIN}, slowed the setup of {CHANGED_PIN} by {ARC_STEP_PS:g} ps, "
          f"steepened the setup of {SLOPE_PIN} above {SLOPE_FROM_PS:g} ps, changed one byte of the GDS in {views}")
    if args.bad_build:
        print(f"handoff-bad: moved one component of {args.def_path} by one site in {args.bad_build}")


if __name__ == "__main__":
    main()
