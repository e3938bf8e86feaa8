#!/usr/bin/env python3
"""A small merged top and partition layouts that break the replacement rules"""

# The top is 100 by 50 um and holds one bank and one decision unit, which
# share the standard cell INV and the via VIA12; only the decision unit
# uses the cell TIE. The good decision unit draws one more wire and has
# its own new cell BUF. Each bad one breaks one rule:
#   - missing: its only top cell is named decision_unit
#   - clash: its INV is drawn wider, which would change the bank's INV
#   - outline: it is 0.5 um taller than the decision unit in the top

import argparse
import os

import klayout.db as db

DBU = 0.001
METAL1 = (18, 0)
METAL2 = (20, 0)


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def leaf(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, (x1, y1, x2, y2) in shapes:
        cell.shapes(layout.layer(*layer)).insert(box(x1, y1, x2, y2))
    return cell


def place(parent, child, x, y):
    parent.insert(db.CellInstArray(child.cell_index(), db.Trans(round(x / DBU), round(y / DBU))))


def partition(layout, name, height=20.0, inverter_width=0.2, extra=False):
    inverter = leaf(layout, "INV", [(METAL1, (0.0, 0.0, inverter_width, 0.27))])
    via = leaf(layout, "VIA12", [(METAL1, (0.0, 0.0, 0.1, 0.1)), (METAL2, (0.0, 0.0, 0.1, 0.1))])
    tie = leaf(layout, "TIE", [(METAL1, (0.0, 0.0, 0.1, 0.27))])
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*METAL1)).insert(box(0.0, 0.0, 80.0, height))
    place(cell, inverter, 1.0, 1.0)
    place(cell, via, 2.0, 2.0)
    place(cell, tie, 3.0, 1.0)
    if extra:
        cell.shapes(layout.layer(*METAL2)).insert(box(5.0, 5.0, 60.0, 5.1))
        place(cell, leaf(layout, "BUF", [(METAL1, (0.0, 0.0, 0.3, 0.27))]), 4.0, 1.0)
    return cell


def write(layout, path):
    layout.write(path)
    print(f"replace-cell-bad: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Top with the bank and the decision unit
    top = db.Layout()
    top.dbu = DBU
    decision = partition(top, "aqm_decision")
    bank = top.create_cell("aqm_bank")
    bank.shapes(top.layer(*METAL1)).insert(box(0.0, 0.0, 20.0, 20.0))
    place(bank, top.cell("INV"), 1.0, 1.0)
    place(bank, top.cell("VIA12"), 2.0, 2.0)
    root = top.create_cell("lombok_aqm")
    root.shapes(top.layer(*METAL1)).insert(box(0.0, 0.0, 100.0, 50.0))
    place(root, bank, 10.0, 25.0)
    place(root, decision, 10.0, 2.0)
    write(top, os.path.join(args.out, "top.gds"))

    # Partition layouts, good and bad
    cases = {
        "good": dict(name="aqm_decision", extra=True),
        "missing": dict(name="decision_unit"),
        "clash": dict(name="aqm_decision", inverter_width=0.3),
        "outline": dict(name="aqm_decision", height=20.5),
    }
    for case, settings in cases.items():
        layout = db.Layout()
        layout.dbu = DBU
        partition(layout, **settings)
        write(layout, os.path.join(args.out, f"{case}.gds"))


if __name__ == "__main__":
    main()
