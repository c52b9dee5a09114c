#!/usr/bin/env python3
"""Utilization of a ptx_top database, and the core height and outline that 52% would need."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import HALO, UTILIZATION_FREEZE, UTILIZATION_TARGET, dump_facts, union_area  # noqa: E402

# Pad ring inset on each side (bond pads and seal ring, corner cell, core gap), and the bank columns
DIE_MARGIN = 355.0
COLUMN_HEIGHT = 1185.0
ROW_HEIGHT = 3.78


def keep_out_area(facts):
    core = facts["core"]
    boxes = []
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        box = [max(core[0], x0 - HALO), max(core[1], y0 - HALO), min(core[2], x1 + HALO), min(core[3], y1 + HALO)]
        if box[0] < box[2] and box[1] < box[3]:
            boxes.append(box)
    return union_area(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"utilization: FAIL, no database {args.odb}")
        return 1
    facts = dump_facts(args.odb, "")
    for key in ("die", "core", "macros", "cell_area", "cells"):
        if key not in facts:
            print(f"utilization: FAIL, the database facts lack {key}")
            return 1
    if facts["cells"] == 0 or not facts["macros"]:
        print(f"utilization: FAIL, {facts['cells']} standard cells and {len(facts['macros'])} macros in {args.odb}")
        return 1

    core = facts["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    keep_out = keep_out_area(facts)
    free = width * height - keep_out
    cells = facts["cell_area"]
    utilization = 100.0 * cells / free

    # Height at the target, with the width and the SRAM keep-outs as they are
    wanted = (cells / (UTILIZATION_TARGET / 100.0) + keep_out) / width

    # The rows fill CORE_AREA downwards to a whole row, so the setting gets one row more
    wanted_height = math.ceil(max(wanted, COLUMN_HEIGHT) + ROW_HEIGHT)
    die_width = facts["die"][2] - facts["die"][0]

    low, high = UTILIZATION_FREEZE
    print(f"database          {args.odb}")
    print(f"core              {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2")
    print(f"SRAMs and halos   {keep_out / 1e6:.3f} mm2 ({len(facts['macros'])} SRAMs, {HALO:.0f} um halos)")
    print(f"free              {free / 1e6:.3f} mm2")
    print(f"standard cells    {cells / 1e6:.3f} mm2 ({facts['cells']} cells, fill and decap excluded)")
    print(f"utilization       {utilization:.1f}% (target {UTILIZATION_TARGET:.0f}%, band {low:.0f} to {high:.0f}%)")
    print(f"core for {UTILIZATION_TARGET:.0f}%      {width:.2f} x {wanted:.1f} um"
          + (f", raised to the bank columns' {COLUMN_HEIGHT:.0f} um" if wanted < COLUMN_HEIGHT else ""))
    print(f"  PTX_CORE_HEIGHT {wanted_height}")
    print(f"  CORE_AREA       {DIE_MARGIN:g} {DIE_MARGIN:g} {die_width - DIE_MARGIN:g} {DIE_MARGIN + wanted_height:g}")
    print(f"  DIE_AREA        0 0 {die_width:g} {wanted_height + 2 * DIE_MARGIN:g}"
          f" ({die_width * (wanted_height + 2 * DIE_MARGIN) / 1e6:.2f} mm2)")

    if low <= utilization <= high:
        print(f"utilization: PASS, {utilization:.1f}%")
        return 0
    side = "below" if utilization < low else "above"
    print(f"utilization: FAIL, {utilization:.1f}% is {side} the band {low:.0f} to {high:.0f}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
