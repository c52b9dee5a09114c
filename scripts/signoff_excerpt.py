#!/usr/bin/env python3
"""Short excerpt of a sign-off run for runs/: verdict, each check's status, the worst setup and hold
path of every mode and corner, and the DRC, LVS and drop summaries.

Usage: signoff_excerpt.py SIGNOFF_OUT RUN_NAME OUTPUT.rst

Reads SIGNOFF_OUT/report.json and SIGNOFF_OUT/timing/MODE/CORNER/{setup,hold}.rpt. A missing report,
check or timing report, or a path report that cannot be read, stops the script with an error: the
excerpt is never written from part of a run.
"""
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.stderr.write(f"signoff_excerpt: {message}\n")
    sys.exit(1)


def worst_path(report):
    """Startpoint, endpoint and slack of the path with the least slack in an OpenSTA report."""
    if not report.is_file():
        fail(f"missing {report}")
    worst = None
    start = end = None
    for line in report.read_text().splitlines():
        m = re.match(r"^Startpoint: (\S+)", line)
        if m:
            start, end = m.group(1), None
            continue
        m = re.match(r"^Endpoint: (\S+)", line)
        if m:
            end = m.group(1)
            continue
        m = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if m:
            if start is None or end is None:
                fail(f"{report}: a slack line without its start and end point")
            slack = float(m.group(1))
            if worst is None or slack < worst[2]:
                worst = (start, end, slack)
            start = end = None
    if worst is None:
        fail(f"{report}: no path")
    return worst


def table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)) for r in rows]
    out.append(rule)
    return out


def main():
    if len(sys.argv) != 4:
        fail("usage: signoff_excerpt.py SIGNOFF_OUT RUN_NAME OUTPUT.rst")
    out_dir, run, output = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    report_file = out_dir / "report.json"
    if not report_file.is_file():
        fail(f"missing {report_file}")
    report = json.loads(report_file.read_text())
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        fail("report.json has no checks")
    figures = report.get("figures", {})

    lines = [f"Sign-off excerpt of run {run}", "=" * len(f"Sign-off excerpt of run {run}"), ""]
    lines += [f"Written by ``scripts/signoff_excerpt.py`` from the sign-off's output of run {run}"
              f" (signoff {report.get('version', '?')}). Verdict: ``{report.get('verdict')}``.", ""]

    lines += ["Checks", "------", ""]
    rows = []
    for name, check in checks.items():
        items = check.get("items", [])
        failed = [i["name"] for i in items if i.get("status") not in ("pass", "n/a")]
        rows.append([name, check.get("status", "?"), f"{len(items) - len(failed)} of {len(items)}",
                     ", ".join(failed[:3]) + (" ..." if len(failed) > 3 else "") or "--"])
    lines += table(rows, ["Check", "Status", "Items passed", "Items not passed"]) + [""]

    lines += ["Worst path of each mode and corner", "----------------------------------", ""]
    rows = []
    timing = out_dir / "timing"
    modes = sorted(p.name for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not modes:
        fail(f"no timing reports in {timing}")
    for mode in modes:
        for corner in sorted(p.name for p in (timing / mode).iterdir() if p.is_dir()):
            for kind in ("setup", "hold"):
                start, end, slack = worst_path(timing / mode / corner / f"{kind}.rpt")
                rows.append([mode, corner, kind, f"{slack:+.4f}", start, end])
    lines += table(rows, ["Mode", "Corner", "Check", "Slack (ns)", "Startpoint", "Endpoint"]) + [""]

    lines += ["DRC, LVS and drop", "-----------------", ""]
    for name in ("drc", "lvs", "ir"):
        check = checks.get(name)
        if check is None:
            fail(f"report.json has no {name} check")
        lines.append(f"* {name}: {check.get('status')}, {check.get('seconds', 0):.0f} s")
        for item in check.get("items", []):
            if name == "lvs" and item["name"].startswith("macro/") and item.get("status") == "pass":
                continue
            text = re.sub(r"/\S*/signoff/", "build/signoff/", item.get("text", ""))
            lines.append(f"  - {item['name']}: {item.get('status')}, {text}")
        if name == "lvs":
            macro_lvs = [i for i in check.get("items", []) if i["name"].startswith("macro/")]
            lines.append(f"  - macro edges: {sum(i.get('status') == 'pass' for i in macro_lvs)} of"
                         f" {len(macro_lvs)} passed")
    lines.append("")

    lines += ["Figures", "-------", ""]
    keys = ["setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "clock_slew_ps", "drc_violations",
            "ir_drop_pct", "ir_drop_mv", "power_mw", "cell_area_um2", "placed_cells", "wire_length_um",
            "router_violations"]
    rows = []
    for key in keys:
        if key not in figures:
            fail(f"report.json has no figure {key}")
        rows.append([key, f"{figures[key]:.6g}" if isinstance(figures[key], float) else figures[key]])
    lines += table(rows, ["Figure", "Value"]) + [""]
    output.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
