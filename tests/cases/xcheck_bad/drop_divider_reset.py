#!/usr/bin/env python3
"""Netlist variant that xcheck must reject: the mo_clk divider of the motion transmitter loses its reset."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The divider toggles, so from an unknown start it never becomes known without its reset
module = re.search(r"^module \\ptx_motion_tx\S*.*?^endmodule", text, re.S | re.M)
if not module:
    sys.exit("drop_divider_reset: module ptx_motion_tx not found")
body = module.group(0)
flop = re.search(r"(sg13g2_\w+ \\mo_clk\$\S+\s*\(.*?\.RESET_B\()(\w+)(\))", body, re.S)
if not flop:
    sys.exit("drop_divider_reset: mo_clk flop with RESET_B not found")
body = body[:flop.start()] + flop.group(1) + "1'b1" + flop.group(3) + body[flop.end():]
text = text[:module.start()] + body + text[module.end():]

open(target, "w").write(text)
print(f"drop_divider_reset: RESET_B of the mo_clk divider tied high (was {flop.group(2)})")
