#!/usr/bin/env python3
"""Seal ring and density fill for the flow's GDS (run with a Python that has the klayout module)."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
KIT_KLAYOUT = os.path.join(KIT, "libs.tech", "klayout")
SEALRING_PY = os.path.join(KIT_KLAYOUT, "tech", "scripts", "sealring.py")

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24

# Fill passes per layer, in um: (width, height, gap), largest first, each into what the ones before
# left. A shape sits inside its fill box with half the gap all round, so neighbours stand one gap
# apart, and it stands at least clearance + gap / 2 from drawn shapes of its own layer.
METAL1_PASSES = [(3.6, 3.6, 1.4), (1.2, 1.2, 0.6)]
TOPMETAL_PASSES = [(5.0, 10.0, 3.2)]

# After the squares, Metal2 to Metal5 go down to the kit's limits: 1.0 um wide (MxFil.a1) and 0.42 um
# from other fill and from drawn metal (MxFil.b, MxFil.c). A 1.2 um square kept 0.9 um from the wires
# rarely fits in the routed core. The bars run along the layer's routing direction, and their widths
# fit a gap of n free tracks, (n + 1) x pitch - 0.2 - 2 x 0.42 um, for n = 6, 5 and 4. On the 0.42 um
# pitch four free tracks leave 1.06 um, just enough for the 1.0 um bar.
FINE_GAP = 0.42
FINE_CLEARANCE = FINE_GAP / 2
SQUARES = (3.6, 3.6, 1.4)
BARS_048 = [(2.3, 5.0), (1.8, 5.0), (1.35, 5.0), (1.0, 5.0), (1.0, 2.5), (1.0, 1.0)]
BARS_042 = [(1.9, 5.0), (1.45, 5.0), (1.0, 5.0), (1.0, 2.5), (1.0, 1.0)]


def bar_passes(bars, vertical):
    if vertical:
        return [SQUARES] + [(width, length, FINE_GAP) for width, length in bars]
    return [SQUARES] + [(length, width, FINE_GAP) for width, length in bars]


LAYERS = [
    # name, layer, passes, clearance
    ("Metal1", 8, METAL1_PASSES, 0.6),
    ("Metal2", 10, bar_passes(BARS_048, True), FINE_CLEARANCE),
    ("Metal3", 30, bar_passes(BARS_042, False), FINE_CLEARANCE),
    ("Metal4", 50, bar_passes(BARS_048, True), FINE_CLEARANCE),
    ("Metal5", 67, bar_passes(BARS_042, False), FINE_CLEARANCE),
    # Gaps of 3.2 um: the kit's own filler leaves 3.05, because TopMetal fill at exactly the 3.0 um
    # minimum gave stray TMxFil markers.
    ("TopMetal1", 126, TOPMETAL_PASSES, 1.6),
    ("TopMetal2", 134, TOPMETAL_PASSES, 1.6),
]

# Metal2 to Metal5 also fill over the I/O cells, whose Metal2 is nearly empty and which take a
# quarter of the die. Their own shapes count as drawn there.
PAD_FILL_LAYERS = (10, 30, 50, 67)

ACTIV = 1
GATPOLY = 5

# Activ and GatPoly fill share one 8.6 x 4.4 um tile: a 3.4 um Activ square and a 3.0 x 3.6 um
# GatPoly bar beside it. Poly never crosses Activ fill, and the two stand 1.1 um apart. The bar is
# wide because the cells give far less GatPoly than its 15% minimum. Where no tile fits, a GatPoly
# bar alone goes in, 0.6 um inside its box so that it keeps 1.1 um from a tile's Activ above or below.
FEOL_PITCH = (8.6, 4.4)
FEOL_SHAPES = [
    (ACTIV, (0.55, 0.5, 3.95, 3.9)),
    (GATPOLY, (5.05, 0.4, 8.05, 4.0)),
]
GATPOLY_PITCH = (4.1, 4.8)
GATPOLY_SHAPES = [(GATPOLY, (0.55, 0.6, 3.55, 4.2))]
FEOL_CLEARANCE = 1.5

KEEPOUT_MARGIN = 1.0
# TopMetal fill keeps the kit's 3.0 um (TMxFil.c) from the bond pads' own TopMetal, which the fill
# reads only as a keep-out (E4: five TM1Fil.c markers at 2.6 um beside north bond pads)
TOPMETAL_BONDPAD_CLEARANCE = 3.2
# Every fill shape and free polygon stays on the kit's 5 nm manufacturing grid (E4: 21,780 Metal3 to
# Metal5 fill shapes off grid, from free polygons cut by the corner cells' 45-degree metal)
GRID = 0.005

# Bond pad exit. The kit's I/O cells bring the pad net out on every metal as a 3 um stub (x 5 to 75 um
# at the outer edge), with their rings 4 um further in. A bond pad abutting the stub makes its whole
# Metal2 to TopMetal2 stack exit the pad by 3 um, under the kit's recommended 7 um (Pad.fR, 57 markers
# a layer in E4). flow/eco.tcl moves each bond pad BONDPAD_GAP outward, and a TopMetal2 bridge as wide
# as the pad joins it to the stub here: the pad then exits on TopMetal2 alone, by BONDPAD_GAP + 3 um.
BONDPAD_GAP = 4.5
TOPMETAL2 = (134, 0)
SEAL_CLEARANCE = 5.0
TILE = 400.0

MACRO_CELLS = re.compile(r"^RM_IHPSG13_")
PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
BONDPAD_CELLS = re.compile(r"^bondpad_")


def um(layout, value):
    return int(round(value / layout.dbu))


def die_from_layout(layout, top):
    """The DEF's DIEAREA, which the platform's map writes to 189/4 in the top cell."""
    index = layout.find_layer(189, 4)
    if index is not None:
        box = db.Box()
        for shape in top.shapes(index).each():
            box += shape.bbox()
        if not box.empty():
            return box
    return top.bbox()


def make_sealring(width, height, left, bottom, workdir):
    output = os.path.join(workdir, "sealring.gds")
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KIT_KLAYOUT)

    # The kit's PCell takes w along y and l along x, so width and height go in swapped. The ring's
    # box is checked against the die below.
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", SEALRING_PY,
               "-rd", f"width={height:.3f}", "-rd", f"height={width:.3f}",
               "-rd", f"offset_x={left:.3f}", "-rd", f"offset_y={bottom:.3f}",
               "-rd", f"output={output}"]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("sealring.py failed")
    return output


def add_sealring(layout, top, die, seal_file):
    before = {cell.cell_index() for cell in layout.top_cells()}
    layout.read(seal_file)
    added = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
    if len(added) != 1:
        raise SystemExit(f"expected one seal ring cell, got {len(added)}")
    top.insert(db.CellInstArray(added[0].cell_index(), db.Trans()))

    boundary = db.Region(added[0].begin_shapes_rec(layout.layer(39, 4)))
    if boundary.bbox() != die:
        raise SystemExit(f"seal ring boundary {boundary.bbox()} does not match the die {die}")
    ring = db.Region(added[0].begin_shapes_rec(layout.layer(39, 0))).merged()
    return ring.holes().merged()


def instance_boxes(top, pattern=None, exclude=None):
    boxes = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if pattern is not None and not pattern.match(name):
            continue
        if exclude is not None and exclude.match(name):
            continue
        boxes.insert(instance.bbox())
    return boxes.merged()


def layer_shapes(layout, top, layer, box, skip):
    region = db.Region()
    for datatype in (0, 2, FILL_DATATYPE, NOFILL_DATATYPE, SLIT_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        for pattern in skip:
            shapes.unselect_cells(pattern)
        region.insert(shapes)
    return region


def bridge_bondpads(layout, top, die):
    """Join each bond pad to the I/O cell that it stands BONDPAD_GAP from by a TopMetal2 bridge.

    flow/eco.tcl moves the bond pads in the database, so the GDS only gains the bridges. Returns
    their number and the bridges, which the fill keeps out of like the bond pads."""
    ios = [instance.bbox() for instance in top.each_inst()
           if re.match(r"^sg13g2_IOPad", instance.cell.name)]
    bridges = db.Region()
    gap = um(layout, BONDPAD_GAP)
    count = 0
    for instance in top.each_inst():
        if not BONDPAD_CELLS.match(instance.cell.name):
            continue
        pad = instance.bbox()
        if any(io.touches(pad) for io in ios):
            raise SystemExit(f"bond pad at {pad.to_dtype(layout.dbu)} abuts its I/O cell; "
                             "flow/eco.tcl moves bond pads off them")
        bridge = None
        for io in ios:
            if io.bottom == pad.top + gap and io.left < pad.right and io.right > pad.left:
                bridge = db.Box(pad.left, pad.top, pad.right, io.bottom)
            elif io.top == pad.bottom - gap and io.left < pad.right and io.right > pad.left:
                bridge = db.Box(pad.left, io.top, pad.right, pad.bottom)
            elif io.left == pad.right + gap and io.bottom < pad.top and io.top > pad.bottom:
                bridge = db.Box(pad.right, pad.bottom, io.left, pad.top)
            elif io.right == pad.left - gap and io.bottom < pad.top and io.top > pad.bottom:
                bridge = db.Box(io.right, pad.bottom, pad.left, pad.top)
            if bridge is not None:
                break
        if bridge is None:
            raise SystemExit(f"bond pad at {pad.to_dtype(layout.dbu)} stands {BONDPAD_GAP} um from no I/O cell")
        top.shapes(layout.layer(*TOPMETAL2)).insert(bridge)
        bridges.insert(bridge)
        count += 1
    return count, bridges.merged()


def fill_cells(layout, name, passes):
    cells = []
    for width, height, gap, shapes in passes:
        cell = layout.create_cell(f"ptx_fill_{name}_{round(width * 1000)}x{round(height * 1000)}")
        for layer, box in shapes:
            cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(db.DBox(*box))
        cells.append((cell.cell_index(), um(layout, width + gap), um(layout, height + gap)))
    return cells


def tiles(die, pitch_x, pitch_y, tile):
    """Tile boxes whose edges fall on the first pass's grid, so that none of its fill boxes straddles two."""
    step_x = max(1, tile // pitch_x) * pitch_x
    step_y = max(1, tile // pitch_y) * pitch_y
    x = die.left
    while x < die.right:
        y = die.bottom
        while y < die.top:
            yield db.Box(x, y, min(x + step_x, die.right), min(y + step_y, die.top))
            y += step_y
        x += step_x


def fill(layout, top, die, allowed, cells, tile, layer=None, clearance=0.0, skip=()):
    _, pitch_x, pitch_y = cells[0]

    # Slivers narrower than the smallest fill box can never take fill, but they cost fill_region
    # most of its time, so every pass first drops them.
    half = min(min(step_x, step_y) for _, step_x, step_y in cells) // 2
    for box in tiles(die, pitch_x, pitch_y, um(layout, tile)):
        region = allowed & db.Region(box)
        if region.is_empty():
            continue
        if layer is not None:
            reach = um(layout, clearance + 1.0)
            drawn = layer_shapes(layout, top, layer, box.enlarged(reach, reach), skip)
            region -= drawn.sized(um(layout, clearance))

        # The first pass stays on the die grid. Later passes let fill_region align the pattern to
        # each free polygon, which is what drops a bar into the gap between two wires.
        origin = die.p1
        grid = um(layout, GRID)
        for index, step_x, step_y in cells:
            # Free polygons go onto the grid, 5 nm inside where they had to move, so that
            # fill_region, which aligns each later pass to its polygon, keeps the fill on the grid
            region = (region.sized(-half).sized(half) & region).sized(-grid).snapped(grid, grid)
            if region.is_empty():
                break
            parts = db.Region()
            unfilled = db.Region()
            top.fill_region(region, index, db.Box(0, 0, step_x, step_y), db.Vector(step_x, 0),
                            db.Vector(0, step_y), origin, parts, db.Vector(), unfilled)

            # fill_region returns the polygons that took no fill at all apart from the leftovers of
            # the others. Both go on to the next pass.
            region = parts + unfilled
            origin = None


def count_fill(top, cells):
    indexes = {index for index, _, _ in cells}
    return sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index in indexes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="die box in um (default: the DIEAREA in the GDS)")
    parser.add_argument("--top", help="top cell (default: the single top cell)")
    parser.add_argument("--tile", type=float, default=TILE, help="work tile in um")
    parser.add_argument("--no-fill", action="store_true", help="seal ring only")
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        raise SystemExit("no top cell")

    if args.die:
        die = db.DBox(*args.die).to_itype(layout.dbu)
    else:
        die = die_from_layout(layout, top)
    if not top.bbox().inside(die):
        raise SystemExit(f"shapes outside the die {die.to_dtype(layout.dbu)}: {top.bbox().to_dtype(layout.dbu)}")
    die_um = die.to_dtype(layout.dbu)
    print(f"top {top.name}, die {die_um}")

    # Seal ring
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.output))) as workdir:
        seal_file = make_sealring(die_um.width(), die_um.height(), die_um.left, die_um.bottom, workdir)
        inside = add_sealring(layout, top, die, seal_file)
    print(f"seal ring placed, {time.time() - start:.0f} s")

    bridged, bridges = bridge_bondpads(layout, top, die)
    print(f"{bridged} bond pads bridged to their I/O cells on TopMetal2")

    if not args.no_fill:
        macros = instance_boxes(top, MACRO_CELLS)
        pads = instance_boxes(top, PAD_CELLS)
        outlines = instance_boxes(top, exclude=re.compile(r"^(VIA_|ptx_fill_|sealring)"))
        allowed = inside.sized(-um(layout, SEAL_CLEARANCE)) - (macros + pads).sized(um(layout, KEEPOUT_MARGIN))
        print(f"keep-out: {macros.count()} macros, {outlines.count()} cell areas")

        # Metal fill. Macro and pad contents are skipped where fill stays out of them anyway, which
        # leaves pad contents in for Metal2 to Metal5. Standard cells are skipped for Metal1, where no
        # fill square fits between their shapes.
        # Metal2 to Metal5 fill over the I/O cells, but not over the corner cells, whose 45-degree
        # metal leaves free polygons off any grid
        bondpads = (instance_boxes(top, BONDPAD_CELLS) + bridges).merged()
        corners = instance_boxes(top, re.compile(r"^sg13g2_Corner"))
        pad_allowed = inside.sized(-um(layout, SEAL_CLEARANCE)) - \
            (macros + bondpads + corners).sized(um(layout, KEEPOUT_MARGIN))
        allowed -= bridges.sized(um(layout, KEEPOUT_MARGIN))
        skip = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*"]
        for name, layer, passes, clearance in LAYERS:
            layer_allowed = allowed
            layer_skip = skip
            if layer == 8:
                layer_allowed = allowed - outlines.sized(um(layout, KEEPOUT_MARGIN))
                layer_skip = skip + ["sg13g2_*"]
            elif layer in PAD_FILL_LAYERS:
                layer_allowed = pad_allowed
                layer_skip = ["RM_IHPSG13_*", "bondpad_*"]
            else:
                layer_allowed = allowed - bondpads.sized(um(layout, TOPMETAL_BONDPAD_CLEARANCE))
            layer_cells = fill_cells(layout, name, [
                (width, height, gap, [(layer, (gap / 2, gap / 2, gap / 2 + width, gap / 2 + height))])
                for width, height, gap in passes])
            fill(layout, top, die, layer_allowed, layer_cells, args.tile, layer, clearance, layer_skip)
            print(f"{name}: {count_fill(top, layer_cells)} fill shapes, {time.time() - start:.0f} s")

        # Activ and GatPoly stay off every cell outline: standard cells, fillers, macros and pads
        feol_allowed = allowed - outlines.sized(um(layout, FEOL_CLEARANCE))
        for layer in (ACTIV, GATPOLY):
            feol_allowed -= layer_shapes(layout, top, layer, die, ["*"]).sized(um(layout, FEOL_CLEARANCE))
        feol_cells = fill_cells(layout, "ActivGatPoly", [(FEOL_PITCH[0], FEOL_PITCH[1], 0.0, FEOL_SHAPES),
                                                         (GATPOLY_PITCH[0], GATPOLY_PITCH[1], 0.0, GATPOLY_SHAPES)])
        fill(layout, top, die, feol_allowed, feol_cells, args.tile)
        print(f"Activ and GatPoly: {count_fill(top, feol_cells)} fill tiles, {time.time() - start:.0f} s")

    # Fill cells that found no room would be written as extra top cells
    unused = [cell.cell_index() for cell in layout.each_cell()
              if cell.name.startswith("ptx_fill_") and cell.parent_cells() == 0]
    for index in unused:
        layout.delete_cell(index)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    print(f"wrote {args.output}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
