#!/usr/bin/env python3
"""Netlist variant that the scan shift check must reject: chain 6 skips its head flop, so it is one short."""

import re
import sys

CHAIN = 6

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cells = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def pin_net(pins, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S)
    return match.group(1) if match else None


def flop_on_scd(net):
    for match in cells.finditer(text):
        if match.group(1).startswith("sg13g2_sdf") and pin_net(match.group(3), "SCD") == net:
            return match
    sys.exit(f"skip_flop: no scan flop takes SCD from {net}")


pad = re.search(r"sg13g2_IOPadIn u_pad_sa_data_%d \((.*?)\);" % CHAIN, text, re.S)
if not pad:
    sys.exit(f"skip_flop: pad u_pad_sa_data_{CHAIN} not found")
scan_in = pin_net(pad.group(1), "p2c")
head = flop_on_scd(scan_in)
second = flop_on_scd(pin_net(head.group(3), "Q"))

# The second flop takes the scan input directly
pins = re.sub(r"(\.SCD\s*\()\s*.*?\s*(\))", lambda m: m.group(1) + scan_in + " " + m.group(2), second.group(3),
              count=1, flags=re.S)
text = text[:second.start(3)] + pins + text[second.end(3):]

open(target, "w").write(text)
print(f"skip_flop: chain {CHAIN} head {head.group(2).strip()} bypassed, {second.group(2).strip()} takes {scan_in}")
