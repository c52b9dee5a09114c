#!/usr/bin/env python3
"""Die and core outline of a ptx_top database against the flow's settings and the die rules."""

import argparse
import os
import subprocess
import sys
import tempfile
import tomllib

# Pad ring: 38 south pads of 80 um, 180 um corners, 140 um of bond pads and seal ring a side
PAD_RING_WIDTH = 38 * 80.0 + 2 * 180.0 + 2 * 140.0
PAD_PITCH = 80.0
DIE_MARGIN = 140.0 + 180.0 + 35.0
COLUMN_HEIGHT = 1185.0
# Rows and sites snap the core inside CORE_AREA
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

DUMP = """
read_db $::env(PTX_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts "$name [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}]\
 [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]"
}
"""


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {what}{'  (' + detail + ')' if detail else ''}")
        self.failures += not ok


def settings(paths):
    """DIE_AREA and CORE_AREA as make evaluates them; later files override earlier ones."""
    command = ["make", "-s", "--no-print-directory"]
    for path in paths:
        command += ["-f", path]
    rule = "ptx-outline:\n\t@echo $(DIE_AREA)\n\t@echo $(CORE_AREA)\n"
    run = subprocess.run(command + ["-f", "-", "ptx-outline"], input=rule, capture_output=True, text=True)
    lines = run.stdout.split("\n")
    try:
        die, core = ([float(value) for value in line.split()] for line in lines[:2])
    except ValueError:
        die = core = []
    if run.returncode != 0 or len(die) != 4 or len(core) != 4:
        raise SystemExit(f"outline: FAIL, no DIE_AREA and CORE_AREA from {' '.join(paths)}: {run.stderr.strip()}")
    return die, core


def database(path):
    handle, script = tempfile.mkstemp(suffix=".tcl")
    os.write(handle, DUMP.encode())
    os.close(handle)
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", script], env=dict(os.environ, PTX_ODB=path),
                             capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script)
    boxes = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] in ("die", "core"):
            boxes[words[0]] = [float(value) for value in words[1:]]
    if run.returncode != 0 or len(boxes) != 2:
        sys.stdout.write(run.stdout[-2000:] + run.stderr[-2000:])
        raise SystemExit(f"outline: FAIL, could not read the outline of {path}")
    return boxes["die"], boxes["core"]


def describe(box):
    width, height = box[2] - box[0], box[3] - box[1]
    return width, height, f"{width:.2f} x {height:.2f} um, {width * height:,.0f} um2"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="make-style settings; later files override earlier ones")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    args = parser.parse_args()

    for path in [args.odb, args.limits] + args.settings:
        if not os.path.exists(path):
            print(f"outline: FAIL, no file {path}")
            return 1
    set_die, set_core = settings(args.settings)
    die, core = database(args.odb)
    die_width, die_height, die_text = describe(die)
    core_width, core_height, core_text = describe(core)
    print(f"die   {die_text}")
    print(f"core  {core_text}")

    check = Check()

    # Database against the settings
    check.item(all(abs(a - b) < 0.001 for a, b in zip(die, set_die)), "die is DIE_AREA",
               f"{' '.join(f'{value:g}' for value in die)} against {' '.join(f'{value:g}' for value in set_die)}")
    snapped = (0 <= core[0] - set_core[0] < SITE_WIDTH and 0 <= core[1] - set_core[1] < ROW_HEIGHT
               and 0 <= set_core[2] - core[2] < SITE_WIDTH and 0 <= set_core[3] - core[3] < ROW_HEIGHT)
    check.item(snapped, "core is CORE_AREA, snapped to rows and sites",
               f"{' '.join(f'{value:g}' for value in core)} against {' '.join(f'{value:g}' for value in set_core)}")

    # Die rules: the south pads set the width, and the pad ring adds the same margin on every side
    margins = [set_core[0] - set_die[0], set_core[1] - set_die[1], set_die[2] - set_core[2], set_die[3] - set_core[3]]
    check.item(all(abs(margin - DIE_MARGIN) < 0.001 for margin in margins),
               f"core {DIE_MARGIN:.0f} um inside the die on every side", " ".join(f"{margin:g}" for margin in margins))
    check.item(PAD_RING_WIDTH <= die_width < PAD_RING_WIDTH + PAD_PITCH,
               f"die width from the pad ring, {PAD_RING_WIDTH:.0f} um plus supply fillers below one pad pitch",
               f"{die_width:.2f} um")
    set_height = set_core[3] - set_core[1]
    check.item(min(core_height, set_height) >= COLUMN_HEIGHT,
               f"core at least {COLUMN_HEIGHT:.0f} um high for the bank columns",
               f"{core_height:.2f} um in the database, {set_height:g} um in CORE_AREA")

    # Outline goals of the limits file, where it holds any
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    figures = {"die_width_um": die_width, "die_height_um": die_height, "die_area_um2": die_width * die_height,
               "core_width_um": core_width, "core_height_um": core_height, "core_area_um2": core_width * core_height}
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") in figures]
    for goal in goals:
        value = figures[goal["figure"]]
        ok = value <= goal.get("max", value) and value >= goal.get("min", value)
        bounds = ", ".join(f"{key} {goal[key]:g}" for key in ("min", "max") if key in goal)
        check.item(ok, f"{args.limits}: {goal['figure']} {bounds}", f"{value:,.2f}")
    if not goals:
        print(f"note  {args.limits} holds no die or core goal")

    if check.failures:
        print(f"outline: FAIL, {check.failures} failed")
        return 1
    print("outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
