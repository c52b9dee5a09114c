#!/usr/bin/env python3
"""DC current density of every supply strap and via against the technology LEF's DCCURRENTDENSITY."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
# Nodes sit on shape edges and via centers, rounded to the database grid
TOLERANCE = 0.005
BUCKET = 20.0
VIA_REACH = 10.0


class Failure(Exception):
    pass


def read_lef(path):
    """Layers in stack order, with their type and DC current limit (mA per um of width or per cut)."""
    layers = []
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "limit": None}
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1]
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                raise Failure(f"{path}:{number}: DCCURRENTDENSITY of {current['name']} is not a single AVERAGE value")
            current["limit"] = float(words[2])
        elif current is not None and words[0] == "END" and words[1:] == [current["name"]]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
    if not layers:
        raise Failure(f"{path}: no routing or cut layers")
    return layers


def cut_between(layers):
    """The cut layer between each pair of neighbouring routing layers."""
    pairs = {}
    for below, cut, above in zip(layers, layers[1:], layers[2:]):
        if below["type"] == "ROUTING" and cut["type"] == "CUT" and above["type"] == "ROUTING":
            pairs[(below["name"], above["name"])] = cut
            pairs[(above["name"], below["name"])] = cut
    return pairs


# Runs inside openroad -python: the supply shapes of the nets as JSON
DUMP = r"""
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PTX_ODB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
result = {}
for name in os.environ["PTX_NETS"].split():
    net = block.findNet(name)
    if net is None:
        continue
    wires, vias, pins = [], [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                params = via.getViaParams() if box.getBlockVia() and via.hasParams() else None
                if params:
                    cuts = params.getNumCutRows() * params.getNumCutCols()
                else:
                    cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
                vias.append([bottom, top, cuts, box.xMin() / unit, box.yMin() / unit, box.xMax() / unit,
                             box.yMax() / unit])
            else:
                wires.append([box.getTechLayer().getName(), box.xMin() / unit, box.yMin() / unit,
                              box.xMax() / unit, box.yMax() / unit])
    # Supply pins of cells, SRAMs and pads, whose own metal is not the grid's: the cell outline on
    # each layer of its pins
    for iterm in net.getITerms():
        inst = iterm.getInst()
        box = inst.getBBox()
        layers = {shape.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for shape in mpin.getGeometry() if shape.getTechLayer() is not None}
        for layer in layers:
            pins.append([layer, box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit])
    result[name] = {"wires": wires, "vias": vias, "pins": pins}
with open(os.environ["PTX_SHAPES"], "w") as stream:
    json.dump(result, stream)
"""


def read_shapes(odb_path, nets):
    handle, script = tempfile.mkstemp(suffix=".py")
    os.write(handle, DUMP.encode())
    os.close(handle)
    shapes = tempfile.NamedTemporaryFile(suffix=".json", delete=False).name
    env = dict(os.environ, PTX_ODB=odb_path, PTX_NETS=" ".join(nets), PTX_SHAPES=shapes)
    try:
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script], env=env,
                             capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise Failure("openroad is not on the path")
    finally:
        os.unlink(script)
    if run.returncode != 0 or not os.path.getsize(shapes):
        sys.stdout.write(run.stdout[-2000:] + run.stderr[-2000:])
        raise Failure(f"could not read the supply shapes of {odb_path}")
    with open(shapes) as stream:
        result = json.load(stream)
    os.unlink(shapes)
    missing = [net for net in nets if net not in result]
    if missing:
        raise Failure(f"{odb_path} has no net {' '.join(missing)}")
    return result


class Index:
    """Boxes per layer, bucketed on a coarse grid for point look-ups."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, item):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[(layer, i, j)].append((box, item))

    def nearest(self, layer, x, y, radius):
        best = None
        for i in range(int((x - radius) // BUCKET), int((x + radius) // BUCKET) + 1):
            for j in range(int((y - radius) // BUCKET), int((y + radius) // BUCKET) + 1):
                for box, item in self.buckets.get((layer, i, j), ()):
                    distance = max(box[0] - x, x - box[2], 0) + max(box[1] - y, y - box[3], 0)
                    if distance <= radius and (best is None or distance < best[0]):
                        best = (distance, box, item)
        return best

    def at(self, layer, x, y):
        for box, item in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield box, item


def read_segments(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path}: header is {header}, expected {','.join(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(row)} fields")
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             float(row[6])))
            except ValueError:
                raise Failure(f"{path}:{number}: a location or current is not a number")
        if not rows:
            raise Failure(f"{path}: no segments")
        return rows


def strap_width(box, x0, y0, x1, y1):
    # Across the direction of the segment, or the narrow side for a segment of one point
    if abs(x1 - x0) > abs(y1 - y0):
        return box[3] - box[1]
    if abs(y1 - y0) > abs(x1 - x0):
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def judge(net, rows, shapes, limits, cuts):
    wires, vias, pins = Index(), Index(), Index()
    for layer, *box in shapes["wires"]:
        wires.add(layer, box, None)
    # A via's landing metal counts as metal of its two layers
    for bottom, top, count, *box in shapes["vias"]:
        vias.add((bottom, top), box, count)
        wires.add(bottom, box, None)
        wires.add(top, box, None)
    via_pairs = {(bottom, top) for bottom, top, *_ in shapes["vias"]}
    for layer, *box in shapes["pins"]:
        pins.add(layer, box, None)

    worst = {}
    in_pins = 0
    unmatched = []
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamperes = abs(amperes) * 1e3
        if layer0 == layer1:
            if layer0 not in limits:
                raise Failure(f"{net}: layer {layer0} has no DCCURRENTDENSITY")
            # The widest shape that holds both nodes, else the narrower of the two shapes at a joint.
            # A segment with one node off the grid joins a cell, SRAM or pad pin to it, and gets the
            # narrow side of the grid shape.
            first = [box for box, _ in wires.at(layer0, x0, y0)]
            second = [box for box, _ in wires.at(layer0, x1, y1)]
            both = [box for box in first if box in second]
            if both:
                width = max(strap_width(box, x0, y0, x1, y1) for box in both)
            elif first and second:
                width = min(strap_width(box, x0, y0, x1, y1) for box in first + second)
            elif first or second:
                width = min(min(box[2] - box[0], box[3] - box[1]) for box in first + second)
            elif any(pins.at(layer0, x0, y0)) and any(pins.at(layer0, x1, y1)):
                in_pins += 1
                continue
            else:
                unmatched.append(f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            ratio = milliamperes / (limits[layer0] * width)
            key = ("strap", layer0)
            detail = f"{milliamperes:.3f} mA in {width:g} um at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
        else:
            cut = cuts.get((layer0, layer1))
            if cut is None or cut["limit"] is None:
                raise Failure(f"{net}: no cut layer with a DCCURRENTDENSITY between {layer0} and {layer1}")
            pair = (layer0, layer1) if (layer0, layer1) in via_pairs else (layer1, layer0)
            # The solver joins a via to the nearest node of each layer, which can lie off the via
            found = [count for _, count in vias.at(pair, x1, y1)] or [count for _, count in vias.at(pair, x0, y0)]
            if not found:
                near = [hit for hit in (vias.nearest(pair, x0, y0, VIA_REACH), vias.nearest(pair, x1, y1, VIA_REACH))
                        if hit]
                found = [min(near, key=lambda hit: hit[0])[2]] if near else []
            if not found:
                if any(pins.at(layer0, x0, y0)) or any(pins.at(layer1, x0, y0)):
                    in_pins += 1
                else:
                    unmatched.append(f"{layer0} to {layer1} at ({x0:g}, {y0:g})")
                continue
            count = min(found)
            ratio = milliamperes / (cut["limit"] * count)
            key = ("via", cut["name"])
            detail = f"{milliamperes:.3f} mA in {count} cuts at ({x0:g}, {y0:g})"
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, detail)
    return worst, in_pins, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--current", nargs="+", required=True,
                        help="NET.current.csv files of the drop analysis, one per supply net")
    args = parser.parse_args()

    try:
        for path in [args.odb, args.lef] + args.current:
            if not os.path.exists(path):
                raise Failure(f"no file {path}")
        layers = read_lef(args.lef)
        limits = {layer["name"]: layer["limit"] for layer in layers if layer["limit"] is not None}
        cuts = cut_between(layers)
        nets = {}
        for path in args.current:
            match = re.fullmatch(r"(.+)\.current\.csv", os.path.basename(path))
            if not match:
                raise Failure(f"{path} is not named NET.current.csv")
            nets[match.group(1)] = read_segments(path)
        shapes = read_shapes(args.odb, list(nets))

        over = []
        for net, rows in nets.items():
            worst, in_pins, unmatched = judge(net, rows, shapes[net], limits, cuts)
            print(f"{net}: {len(rows)} segments and vias, {in_pins} inside cell, SRAM or pad pins and not judged")
            print(f"  {'':5} {'layer':10} {'limit':>12} {'ratio':>7}  worst")
            order = {layer["name"]: position for position, layer in enumerate(layers)}
            for (kind, layer), (ratio, detail) in sorted(worst.items(), key=lambda item: order[item[0][1]]):
                unit = "mA/um" if kind == "strap" else "mA/cut"
                line = f"  {kind:5} {layer:10} {limits[layer]:>5g} {unit:6} {ratio:7.3f}  {detail}"
                print(line + "  FAIL" if ratio > 1.0 else line)
                if ratio > 1.0:
                    over.append(f"{net} {layer}")
            if unmatched:
                raise Failure(f"{net}: {len(unmatched)} segments on no supply shape, first {unmatched[0]}")
        if over:
            raise Failure(f"over the limit on {', '.join(over)}")
    except Failure as failure:
        print(f"current_density: FAIL, {failure}")
        return 1
    print("current_density: PASS, every strap and via within the technology LEF's DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
