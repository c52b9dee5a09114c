#!/usr/bin/env python3
"""Netlist variant that xcheck must reject: the mo_valid flop of the motion transmitter loses its reset."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# mo_valid holds its value until a sample is sent, so without the reset it stays unknown
module = re.search(r"^module \\ptx_motion_tx\S*.*?^endmodule", text, re.S | re.M)
if not module:
    sys.exit("drop_reset: module ptx_motion_tx not found")
body = module.group(0)
flop = re.search(r"(sg13g2_\w+ \\mo_valid\$\S+\s*\(.*?\.RESET_B\()(\w+)(\))", body, re.S)
if not flop:
    sys.exit("drop_reset: mo_valid flop with RESET_B not found")
body = body[:flop.start()] + flop.group(1) + "1'b1" + flop.group(3) + body[flop.end():]
text = text[:module.start()] + body + text[module.end():]

open(target, "w").write(text)
print(f"drop_reset: RESET_B of mo_valid tied high (was {flop.group(2)})")
