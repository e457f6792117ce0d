"""SLVT share of cells and hold-buffer share of cell area in a lifou_sg database.

Run under OpenROAD's Python:

    openroad -python -no_splash -exit scripts/check_cells.py -- ODB [--selftest]

Cells are the standard cells without taps, fillers and decaps. Hold buffers are the cells that
the flow's hold repair inserts, which it names hold1, hold2 and so on. The limits are the
specification's: SLVT under 25% of cells at A0 against the 35% cap, and hold buffers under 6% of
cell area at A0 against B0's 10%. Each miss is printed and the exit status is 1. With --selftest
the same counts are also made on a copy of the figures with every cell taken as SLVT, and the
script fails unless that copy is caught.
"""

import re
import sys

import odb

SLVT_LIMIT = 0.25
HOLD_AREA_LIMIT = 0.06
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def count(block):
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0}
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(SKIPPED):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        figures["cells"] += 1
        figures["area"] += area
        if master.getName().endswith("_SL"):
            figures["slvt"] += 1
        if re.match(r"^hold[0-9]+$", inst.getName()):
            figures["hold_cells"] += 1
            figures["hold_area"] += area
    return figures


def judge(figures, label):
    misses = []
    if figures["cells"] == 0:
        misses.append("no standard cells")
        share = 0.0
        hold = 0.0
    else:
        share = figures["slvt"] / figures["cells"]
        hold = figures["hold_area"] / figures["area"]
    print(f"{label}: cells {figures['cells']}, SLVT {figures['slvt']} ({100 * share:.1f}%), "
          f"cell area {figures['area']:.0f} um2, hold buffers {figures['hold_cells']} "
          f"({figures['hold_area']:.1f} um2, {100 * hold:.2f}% of cell area)")
    if share >= SLVT_LIMIT:
        misses.append(f"SLVT {100 * share:.1f}% of cells, limit {100 * SLVT_LIMIT:.0f}%")
    if hold >= HOLD_AREA_LIMIT:
        misses.append(f"hold buffers {100 * hold:.2f}% of cell area, limit {100 * HOLD_AREA_LIMIT:.0f}%")
    for miss in misses:
        print(f"{label}: miss: {miss}")
    return misses


def main(argv):
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    paths = [arg for arg in argv if not arg.startswith("--")]
    if len(paths) != 1:
        print("usage: check_cells.py ODB [--selftest]")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, paths[0])
    block = database.getChip().getBlock()
    figures = count(block)
    status = 1 if judge(figures, "cells") else 0

    if "--selftest" in argv:
        bad = dict(figures)
        bad["slvt"] = bad["cells"]
        bad["hold_area"] = bad["area"]
        caught = judge(bad, "selftest")
        if len(caught) != 2:
            print("selftest: the all-SLVT, all-hold copy was not caught")
            status = 1
    print("cell check " + ("FAIL" if status else "PASS"))
    return status


sys.exit(main(sys.argv))
