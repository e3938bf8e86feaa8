#!/usr/bin/env python3
"""Two small revisions of a top that break the revision rules"""

# The base top is 100 by 50 um and the narrower one 88 by 50 um, each with
# one bank and one decision unit and six signal pins. The narrower revision
# then breaks each rule once:
#   - west pin req_valid sits one M4 track higher
#   - pin dep_ready leaves the south edge for the east edge
#   - north pin scan_in lies at 80 um in both, beyond 88% of 88 um
#   - the decision unit is placed 0.432 um further east
#   - the bank GDS that its merge reads holds one more shape
#   - the bank instance in its merged GDS is placed 1 um further north

import argparse
import os

import klayout.db as db

DBU = 1000
HEIGHT = 50.0
BASE_WIDTH = 100.0
NARROW_WIDTH = 88.0
BANK_ORIGIN = (10.0, 25.0)
DECISION_ORIGIN = (10.0, 2.0)
DECISION_SHIFT = 0.432
M4_PITCH = 0.048


def pins(revision, width):
    """Name, direction, layer, edge and position along the edge"""
    rows = [
        ("req_valid", "INPUT", "M4", "west", 40.0),
        ("dec_valid", "OUTPUT", "M4", "west", 10.0),
        ("apb_psel", "INPUT", "M5", "north", 5.0),
        ("scan_in", "INPUT", "M5", "north", 80.0),
        ("dep_valid", "INPUT", "M5", "south", 4.0),
        ("dep_ready", "OUTPUT", "M5", "south", 6.0),
    ]
    if revision == "narrow":
        rows[0] = ("req_valid", "INPUT", "M4", "west", 40.0 + M4_PITCH)
        rows[5] = ("dep_ready", "OUTPUT", "M4", "east", 20.0)
    return rows


def pin_statement(name, direction, layer, edge, along, width):
    half_long, half_short = 42, 12
    if edge == "west":
        x, y, box = 0, along, (0, -half_short, 2 * half_long, half_short)
    elif edge == "east":
        x, y, box = width, along, (-2 * half_long, -half_short, 0, half_short)
    elif edge == "north":
        x, y, box = along, HEIGHT, (-half_short, -2 * half_long, half_short, 0)
    else:
        x, y, box = along, 0.0, (-half_short, 0, half_short, 2 * half_long)
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n"
            f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
            f"        + FIXED ( {round(x * DBU)} {round(y * DBU)} ) N ;\n")


def write_def(path, revision):
    width = BASE_WIDTH if revision == "base" else NARROW_WIDTH
    decision_x = DECISION_ORIGIN[0] + (DECISION_SHIFT if revision == "narrow" else 0.0)
    rows = pins(revision, width)
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN lombok_aqm ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {round(width * DBU)} {round(HEIGHT * DBU)} ) ;\n")
        handle.write("COMPONENTS 2 ;\n")
        handle.write(f"    - u_bank0 aqm_bank + FIXED ( {round(BANK_ORIGIN[0] * DBU)} "
                     f"{round(BANK_ORIGIN[1] * DBU)} ) N ;\n")
        handle.write(f"    - u_decision aqm_decision + FIXED ( {round(decision_x * DBU)} "
                     f"{round(DECISION_ORIGIN[1] * DBU)} ) N ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(rows)} ;\n")
        for row in rows:
            handle.write(pin_statement(*row, width))
        handle.write("END PINS\nEND DESIGN\n")


def bank_layout(extra_shape):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("aqm_bank")
    metal = layout.layer(19, 0)
    label = layout.layer(19, 251)
    cell.shapes(metal).insert(db.DBox(0.0, 0.0, 20.0, 0.5))
    cell.shapes(label).insert(db.DText("VDD", db.DTrans(db.DVector(1.0, 0.25))))
    if extra_shape:
        cell.shapes(metal).insert(db.DBox(0.0, 2.0, 20.0, 2.5))
    return layout


def write_top(path, bank_path, revision):
    layout = db.Layout()
    layout.read(bank_path)
    top = layout.create_cell("lombok_aqm")
    bank = layout.cell("aqm_bank")
    y = BANK_ORIGIN[1] + (1.0 if revision == "narrow" else 0.0)
    top.insert(db.DCellInstArray(bank.cell_index(), db.DTrans(db.DVector(BANK_ORIGIN[0], y))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the DEFs, GDS files and merge logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for revision in ("base", "narrow"):
        folder = os.path.abspath(args.out)
        write_def(os.path.join(folder, f"{revision}.def"), revision)
        bank_path = os.path.join(folder, f"{revision}_bank.gds")
        bank_layout(revision == "narrow").write(bank_path)
        write_top(os.path.join(folder, f"{revision}_top.gds"), bank_path, revision)
        with open(os.path.join(folder, f"{revision}_merge.log"), "w") as handle:
            handle.write(f"[INFO] Merging GDS files\n\t{bank_path}\n")
        print(f"revisions_bad: wrote the {revision} revision in {folder}")


if __name__ == "__main__":
    main()
