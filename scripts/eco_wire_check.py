#!/usr/bin/env python3
"""Check the ECO rounds' wire factor (PTX_ECO_WIRE_FACTOR) against the extraction of a routed run.

The ECO rounds (flow/eco.tcl) time the nets that their repairs make on the placement estimate at the
calibrated wire RC (flow/setrc.tcl, set_wire_rc -signal), scaled by the wire factor, until those nets
are routed. This check takes the nets of the final database that the database before the ECO stage
does not have, or has with other pins (the nets that the ECO and sizing stages made or changed, and
so timed on the estimate until routed), their estimated length from a
placement-estimate SPEF written at 1 ohm/um and 1 fF/um (scripts/rc_compare.tcl, PTX_RC=unit), and
their capacitance and resistance from the sign-off's extraction at the slow corner. Per net it
divides the extraction by the unscaled estimate (length times the calibrated wire RC).

The factor holds when, among those nets of at least --min-length um (where the wire, not the pins,
sets the load), at most --max-share of them come out with more wire capacitance than the scaled
estimate. A resized cell keeps its nets' pins, and so its nets are not judged. A new net missing from the extraction or the estimate, an unparsed setting or too few nets
fail the check.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rc_fit import FitError, clean, read_spef  # noqa: E402

UNIT_CAP = 1e-3   # pF per um in the unit estimate
UNIT_RES = 1.0    # ohm per um in the unit estimate
SIGNAL_TYPES = {"SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG"}
BINS = [(0.0, 20.0), (20.0, 100.0), (100.0, 300.0), (300.0, float("inf"))]


def read_nets(path):
    """Lines of a net's name, signal type and pins (inst/pin or port), as scripts/net_pins.tcl writes
    them. Returns name -> (type, pins)."""
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            tokens = [clean(token.strip("{}")) for token in line.split()]
            if not tokens:
                continue
            if len(tokens) < 2 or tokens[1] not in SIGNAL_TYPES:
                raise FitError(f"net list {path}: unparsed line {number}: {line.strip()[:80]}")
            nets[tokens[0]] = (tokens[1], frozenset(tokens[2:]))
    if not nets:
        raise FitError(f"net list {path} is empty")
    return nets


def read_wire_rc(path, kind="-signal"):
    """The slow corner's signal (or clock) wire RC of flow/setrc.tcl: ohm/um and pF/um."""
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("set_wire_rc") and kind in line.split() and "-corner" not in line:
                res = re.search(r"-resistance\s+(\S+)", line)
                cap = re.search(r"-capacitance\s+(\S+)", line)
                if not res or not cap:
                    raise FitError(f"{path}: unparsed line {line.strip()}")
                # set_wire_rc takes kohm/um and pF/um in the kit's Liberty units
                return float(res.group(1)) * 1e3, float(cap.group(1))
    raise FitError(f"{path}: no set_wire_rc {kind} line for the default corner")


def quantile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="net names of the database before the ECO stage")
    parser.add_argument("--after", required=True, help="net names of the final database")
    parser.add_argument("--estimate", required=True, help="placement estimate SPEF at unit wire RC")
    parser.add_argument("--spef", required=True, help="the sign-off's extraction, slow corner")
    parser.add_argument("--rc", required=True, help="flow/setrc.tcl")
    parser.add_argument("--factor", type=float, required=True, help="the ECO rounds' wire factor")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--max-share", type=float, default=0.10)
    parser.add_argument("--min-nets", type=int, default=20)
    parser.add_argument("--run", default="", help="run name for the title line")
    args = parser.parse_args()

    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
        signal_rc = read_wire_rc(args.rc, "-signal")
        clock_rc = read_wire_rc(args.rc, "-clock")
        estimate, _ = read_spef(args.estimate)
        extraction, _ = read_spef(args.spef)
    except (FitError, OSError, ValueError) as error:
        print(f"FAIL  eco wire factor: {error}")
        return 1

    made = [name for name in after if name not in before]
    changed = [name for name in after if name in before and after[name][1] != before[name][1]]
    new = sorted(made + changed)
    missing_ext = [name for name in new if name not in extraction]
    missing_est = [name for name in new if name not in estimate]
    rows = {"signal": [], "clock": []}
    zero = 0
    for name in new:
        if name in missing_ext or name in missing_est:
            continue
        length = estimate[name]["cap"] / UNIT_CAP
        if length <= 0.0:
            zero += 1
            continue
        kind = "clock" if after[name][0] == "CLOCK" else "signal"
        res_per_um, cap_per_um = clock_rc if kind == "clock" else signal_rc
        cap_ratio = extraction[name]["cap"] / (length * cap_per_um)
        res_ratio = extraction[name]["res"] / (length * res_per_um)
        rows[kind].append((name, length, extraction[name]["cap"] * 1e3, cap_ratio, res_ratio))

    title = f"ECO wire factor {args.factor} against the extraction" + (f" of run {args.run}" if args.run else "")
    print(title)
    print(f"nets before the ECO stage {len(before)}, after {len(after)}; made by the stages {len(made)}, "
          f"kept with other pins {len(changed)}; of those, {zero} with no estimated wire")
    print(f"calibrated wire RC: signal {signal_rc[0]:.4f} ohm/um and {signal_rc[1] * 1e3:.4f} fF/um, "
          f"clock {clock_rc[0]:.4f} ohm/um and {clock_rc[1] * 1e3:.4f} fF/um")
    print("ratio: the extraction (slow corner) over the unscaled estimate of the same net")
    for kind, note in (("signal", f"signal nets, judged against the factor {args.factor}"),
                       ("clock", "clock nets, on the clock wire RC, which the factor does not scale (not judged)")):
        print("")
        print(f"{note}:")
        print(f"{'estimated length (um)':>24} {'nets':>6} {'C ratio p50':>12} {'p90':>7} {'max':>7} "
              f"{'R ratio p50':>12} {'p90':>7} {'C over factor':>14}")
        for low, high in BINS:
            group = [row for row in rows[kind] if low <= row[1] < high]
            label = f"{low:.0f} to {high:.0f}" if high != float("inf") else f"{low:.0f} and over"
            if not group:
                print(f"{label:>24} {0:>6}")
                continue
            caps = [row[3] for row in group]
            ress = [row[4] for row in group]
            over = sum(1 for value in caps if value > args.factor)
            print(f"{label:>24} {len(group):>6} {quantile(caps, 0.5):>12.3f} {quantile(caps, 0.9):>7.3f} "
                  f"{max(caps):>7.3f} {quantile(ress, 0.5):>12.3f} {quantile(ress, 0.9):>7.3f} {over:>14}")

    judged = [row for row in rows["signal"] if row[1] >= args.min_length]
    worst = sorted(judged, key=lambda row: -row[3])[:5]
    if worst:
        print("")
        print(f"highest capacitance ratios of the judged signal nets ({args.min_length:.0f} um and over):")
        for name, length, cap_ff, cap_ratio, res_ratio in worst:
            print(f"  {name}: estimated {length:.1f} um, extracted {cap_ff:.1f} fF, C ratio {cap_ratio:.3f}, "
                  f"R ratio {res_ratio:.3f}")
    print("")

    failures = []
    if missing_ext:
        failures.append(f"{len(missing_ext)} made or changed nets missing from the extraction, first {missing_ext[0]}")
    if missing_est:
        failures.append(f"{len(missing_est)} made or changed nets missing from the estimate, first {missing_est[0]}")
    if len(judged) < args.min_nets:
        failures.append(f"{len(judged)} made or changed signal nets of {args.min_length:.0f} um and over, fewer than "
                        f"{args.min_nets} to judge the factor on")
    else:
        over = sum(1 for row in judged if row[3] > args.factor)
        share = over / len(judged)
        line = (f"{over} of {len(judged)} made or changed signal nets of {args.min_length:.0f} um and over ({share:.1%}) carry "
                f"more wire capacitance than {args.factor} times the estimate (at most {args.max_share:.0%})")
        if share > args.max_share:
            failures.append(line)
        else:
            print(f"PASS  eco wire factor: {line}")
    for failure in failures:
        print(f"FAIL  eco wire factor: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
