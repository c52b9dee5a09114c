#!/usr/bin/env python3
"""GDS view read back in KLayout: one top cell of the expected name, outline equal to the die."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01, help="um")
    args = parser.parse_args()

    facts = {}
    with open(args.facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            facts.setdefault(fields[0], fields[1:])
    if "die" not in facts or "top" not in facts:
        print(f"views_check_gds: FAIL, no die or top in {args.facts}")
        return 1
    die = [float(value) for value in facts["die"]]
    top_name = facts["top"][0]

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"views_check_gds: FAIL, cannot read {args.gds}: {error}")
        return 1

    failures = 0
    tops = [cell.name for cell in layout.top_cells()]
    ok = tops == [top_name]
    print(f"{'PASS' if ok else 'FAIL'}  top cells {', '.join(tops)}, expected {top_name}")
    failures += not ok

    box = layout.top_cells()[0].dbbox() if tops else db.DBox()
    found = [box.left, box.bottom, box.right, box.top]
    ok = bool(tops) and all(abs(a - b) <= args.tolerance for a, b in zip(found, die))
    print(f"{'PASS' if ok else 'FAIL'}  outline {box}, die ({die[0]:g},{die[1]:g};{die[2]:g},{die[3]:g})"
          f" within {args.tolerance} um")
    failures += not ok

    if failures:
        print(f"views_check_gds: FAIL, {failures} problems")
        return 1
    print("views_check_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
