#!/usr/bin/env python3
"""Copy of a Liberty model with one pin's timing group of one type moved by a fixed amount (ns)."""

import re
import sys


def main():
    source, target, pin, timing_type, shift = sys.argv[1:6]
    text = open(source).read()
    start = text.index(f'pin("{pin}") {{')
    group = text.index(f"timing_type : {timing_type};", start)
    end = text.index("timing()", group) if "timing()" in text[group:] else len(text)
    end = min(end, text.index("\n    pin(", group))

    def moved(match):
        values = [f"{float(value) + float(shift):.5f}" for value in match.group(1).split(",")]
        return f'values("{",".join(values)}")'

    body, count = re.subn(r'values\("([^"]*)"\)', moved, text[group:end])
    if not count:
        sys.exit(f"no values for {pin} {timing_type}")
    open(target, "w").write(text[:group] + body + text[end:])


if __name__ == "__main__":
    main()
