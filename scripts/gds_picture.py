#!/usr/bin/env python3
"""Picture of a GDS with the kit's default layer colours (run with a Python that has the klayout module)."""

import argparse

import klayout.db as db
import klayout.lay as lay

FILL = (1000, 0)
SEAL = (1001, 0)
OUTLINE = (1002, 0)

# layer, colour, drawn solid, frame width
FINISH_LAYERS = [
    (FILL, 0xc8c8c8, True, 1),
    ((67, 0), 0x3a66c4, True, 1),
    ((126, 0), 0xd9a21b, True, 1),
    ((134, 0), 0x5d9e5d, True, 1),
    (OUTLINE, 0x000000, False, 1),
    (SEAL, 0xd42a1e, True, 3),
]


def descendants(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return []
    return [cell] + [layout.cell(index) for index in cell.called_cells()]


def move_to(layout, cells, target):
    for cell in cells:
        for index in layout.layer_indexes():
            # the seal ring's boundary (datatype 4) covers the whole die
            if index == target or layout.get_info(index).datatype == 4:
                continue
            shapes = cell.shapes(index)
            if shapes.size():
                cell.shapes(target).insert(shapes)
                shapes.clear()


def finish_layout(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # fill and seal ring onto layers of their own
    fill_cells = [cell for cell in layout.each_cell() if cell.name.startswith("ptx_fill_")]
    move_to(layout, fill_cells, layout.layer(*FILL))
    move_to(layout, descendants(layout, "sealring_top"), layout.layer(*SEAL))

    # die, macro and pad cell outlines
    outline = layout.layer(*OUTLINE)
    top.shapes(outline).insert(top.bbox())
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_") or name.startswith("sg13g2_IOPad"):
            top.shapes(outline).insert(instance.bbox())
    return layout


def finish_view(view, layout):
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for (number, datatype), colour, solid, frame_width in FINISH_LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if solid else 1
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, help="picture width in pixels, height from the die's aspect ratio")
parser.add_argument("--finish", action="store_true",
                    help="draw Metal5, TopMetal1, TopMetal2, macro and pad outlines, fill and seal ring only")
args = parser.parse_args()

view = lay.LayoutView()
if args.finish:
    finish_view(view, finish_layout(args.gds))
else:
    view.load_layout(args.gds, 0)
view.max_hier()
view.zoom_fit()

width, height = 1400, 940
if args.width:
    box = view.active_cellview().cell.dbbox()
    width = args.width
    height = round(width * box.height() / box.width())

if args.finish:
    # oversampled, because single pixels of wire and fill alias into stripes at this scale
    view.save_image_with_options(args.png, width, height, 0, 2, 0, db.DBox(), False)
else:
    view.save_image(args.png, width, height)
print(f"gds_picture: wrote {args.png}")
