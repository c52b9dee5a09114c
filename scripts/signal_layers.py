#!/usr/bin/env python3
"""Wire length of signal and clock nets on each routing layer of a database (openroad -python)."""

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        print(f"signal_layers: FAIL, cannot read {args.odb}: {error}")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    top = tech.findLayer(args.top_layer)
    if top is None:
        print(f"signal_layers: FAIL, no layer {args.top_layer}")
        return 1
    units = block.getDbUnitsPerMicron()

    # Wire length by layer, from every signal and clock net's routed wire
    length = {}
    above = {}
    nets = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        nets += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                point = None
            elif opcode == odb.dbWireDecoder.TECH_VIA or opcode == odb.dbWireDecoder.VIA:
                point = None
            elif opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                if point is not None and layer is not None:
                    step = (abs(x - point[0]) + abs(y - point[1])) / units
                    length[layer.getName()] = length.get(layer.getName(), 0.0) + step
                    if layer.getRoutingLevel() > top.getRoutingLevel():
                        above.setdefault(net.getName(), layer.getName())
                point = (x, y)
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                x, y, _ = decoder.getPoint_ext()
                point = (x, y)

    if nets == 0:
        print("signal_layers: FAIL, no routed signal net")
        return 1
    for name in sorted(length, key=lambda item: tech.findLayer(item).getRoutingLevel()):
        print(f"{name:10s} {length[name]:14.1f} um")
    if above:
        first = sorted(above)[:3]
        print(f"signal_layers: FAIL, {len(above)} nets routed above {args.top_layer}, first {', '.join(first)}")
        return 1
    print(f"signal_layers: PASS, {nets} routed nets, none above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
