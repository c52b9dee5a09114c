#!/usr/bin/env python3
"""Layout and congestion pictures of a placed ptx_top database."""

import argparse
import math
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as lay

DUMP = r"""
read_db $::env(PTX_ODB)
set block [ord::get_db_block]
set out [open $::env(PTX_DUMP) w]
set core [$block getCoreArea]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    set kind pad
  } elseif {[string match CORE* [$master getType]]} {
    set kind [expr {[regexp {^u_engine/(gen_lane[^/]*u_lane|u_xbar)/} [$inst getName]] ? "lane" : "cell"}]
  } else {
    continue
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [$inst getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2 || [llength $xs] > 200} continue
  puts $out "net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $xs]"
}
close $out
"""

# Routing supply of Metal2 to Metal5 after the 0.3 capacity adjustment, in wire length per area
# (tracks per um: Metal2 and Metal4 vertical at 0.48 um, Metal3 and Metal5 horizontal at 0.42 um)
SUPPLY = 0.7 * (2 / 0.48 + 2 / 0.42)
BIN_UM = 20.0
COLORS = [0x2c7bb6, 0x00a6ca, 0x00ccbc, 0x90eb9d, 0xffff8c, 0xf9d057, 0xf29e2e, 0xe76818, 0xd7191c]


def dump(odb):
    path = tempfile.NamedTemporaryFile(suffix=".txt", delete=False).name
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write(DUMP)
    script.close()
    env = dict(os.environ, PTX_ODB=odb, PTX_DUMP=path)
    run = subprocess.run(["openroad", "-no_splash", "-exit", script.name], env=env, capture_output=True,
                         text=True, timeout=1800)
    os.unlink(script.name)
    if run.returncode != 0:
        sys.exit(run.stdout[-2000:] + run.stderr[-2000:])
    records = [line.split() for line in open(path)]
    os.unlink(path)
    return records


def rudy(records, core, dbu):
    """Estimated routing demand over supply per bin, from each net's pin box."""
    x0, y0, x1, y1 = core
    columns = int(math.ceil((x1 - x0) / dbu / BIN_UM))
    rows = int(math.ceil((y1 - y0) / dbu / BIN_UM))
    demand = [[0.0] * columns for _ in range(rows)]
    for record in records:
        if record[0] != "net":
            continue
        left, bottom, right, top = (int(value) / dbu for value in record[1:5])
        left, right = left - (x0 / dbu), right - (x0 / dbu)
        bottom, top = bottom - (y0 / dbu), top - (y0 / dbu)
        width, height = max(right - left, 1.0), max(top - bottom, 1.0)
        density = (width + height) / (width * height)
        for row in range(max(0, int(bottom // BIN_UM)), min(rows, int(top // BIN_UM) + 1)):
            overlap_y = min(top, (row + 1) * BIN_UM) - max(bottom, row * BIN_UM)
            if overlap_y <= 0:
                overlap_y = min(1.0, height)
            for column in range(max(0, int(left // BIN_UM)), min(columns, int(right // BIN_UM) + 1)):
                overlap_x = min(right, (column + 1) * BIN_UM) - max(left, column * BIN_UM)
                if overlap_x <= 0:
                    overlap_x = min(1.0, width)
                demand[row][column] += density * overlap_x * overlap_y
    area = BIN_UM * BIN_UM
    return [[value / area / SUPPLY for value in row] for row in demand]


def render(layout, top, layers, path, width, height, box):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, (color, pattern) in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    records = dump(args.odb)
    die = [int(value) for value in records[0][1:5]]
    core = [int(value) for value in records[1][1:5]]
    dbu = 1000.0
    os.makedirs(args.out, exist_ok=True)
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    frame = kdb.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)

    # Placement: pads, SRAMs, lane and crossbar cells, other cells
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ptx_top")
    index = {name: layout.layer(number, 0) for number, name in enumerate(("die", "pad", "macro", "cell", "lane"), 1)}
    top.shapes(index["die"]).insert(kdb.Box(*die))
    for record in records[2:]:
        if record[0] in ("pad", "macro", "cell", "lane"):
            top.shapes(index[record[0]]).insert(kdb.Box(*(int(value) for value in record[1:5])))
    render(layout, top, {1: (0xf4f4f4, 0), 2: (0x8c8c8c, 0), 3: (0x3a5f8f, 0), 4: (0x9aa9b8, 0),
                         5: (0xd9822b, 0)},
           os.path.join(args.out, "ptx_top_place.png"), args.width, height, frame)

    # Congestion: RUDY estimate in 20 um bins over the core, SRAMs drawn on top
    ratio = rudy(records, core, dbu)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ptx_top")
    levels = [layout.layer(10 + level, 0) for level in range(len(COLORS))]
    step = int(BIN_UM * dbu)
    for row, values in enumerate(ratio):
        for column, value in enumerate(values):
            level = min(len(COLORS) - 1, int(value / 0.125))
            x = core[0] + column * step
            y = core[1] + row * step
            top.shapes(levels[level]).insert(kdb.Box(x, y, min(x + step, core[2]), min(y + step, core[3])))
    macro_layer = layout.layer(3, 0)
    die_layer = layout.layer(1, 0)
    top.shapes(die_layer).insert(kdb.Box(*die))
    for record in records[2:]:
        if record[0] in ("macro", "pad"):
            top.shapes(macro_layer).insert(kdb.Box(*(int(value) for value in record[1:5])))
    palette = {1: (0xf4f4f4, 0)}
    palette.update({10 + level: (color, 0) for level, color in enumerate(COLORS)})
    palette[3] = (0x505050, 0)
    render(layout, top, palette, os.path.join(args.out, "ptx_top_congestion.png"), args.width, height, frame)

    flat = sorted(value for row in ratio for value in row)
    print(f"RUDY demand over supply: median {flat[len(flat) // 2]:.2f}, 99th percentile "
          f"{flat[int(0.99 * len(flat))]:.2f}, worst {flat[-1]:.2f}; "
          f"{sum(value > 1.0 for value in flat)} of {len(flat)} bins above 1")


if __name__ == "__main__":
    main()
