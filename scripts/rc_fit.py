#!/usr/bin/env python3
"""Fit the flow's layer and via RC (flow/setrc.tcl) to an extraction of a routed database.

Per net, the routed DEF gives the wire length on each layer and the vias on each cut layer, and the
extraction's SPEF gives the total capacitance and resistance. Non-negative least squares over the nets
gives capacitance and resistance per layer and resistance per via. The placement estimate's wire RC
(set_wire_rc) is a least-squares slope of the extraction over the estimate's length, taken from a SPEF
that estimate_parasitics -placement wrote with 1 ohm/um and 1 fF/um. The settings go to stdout, the fit's
quality to stderr.
"""

import argparse
import hashlib
import re
import sys

import numpy as np

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The sign-off's cut resistances (ohm); the top vias carry no signal route to fit them on
SIGNOFF_CUTS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
# The estimate SPEF was written with these per-um values (ohm, pF)
UNIT_RES = 1.0
UNIT_CAP = 1e-3
UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


class FitError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# Routed DEF

def via_cut_layer(name, defined):
    if name in defined:
        return defined[name]
    match = re.match(r"(TopVia[12]|Via[1-4])_", name)
    if match:
        return match.group(1)
    raise FitError(f"DEF: via {name} has no known cut layer")


def read_def(path):
    nets = {}
    defined = {}
    scale = None
    text = open(path).read()
    for match in re.finditer(r"UNITS DISTANCE MICRONS (\d+)", text):
        scale = float(match.group(1))
    if scale is None:
        raise FitError(f"DEF {path}: no UNITS DISTANCE MICRONS")

    vias_start = text.find("\nVIAS ")
    if vias_start >= 0:
        vias_body = text[vias_start:text.find("\nEND VIAS", vias_start)]
        for statement in vias_body.split(";")[1:]:
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            cut = [token for token in tokens if token in CUT_LAYERS]
            if cut:
                defined[tokens[1]] = cut[0]

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise FitError(f"DEF {path}: no NETS section")
    body = text[start:end]
    for statement in body.split(";")[1:]:
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise FitError(f"DEF {path}: unparsed net statement {' '.join(tokens[:6])}")
        name = clean(tokens[1])
        net = {"use": "SIGNAL", "length": dict.fromkeys(ROUTING_LAYERS, 0.0), "vias": dict.fromkeys(CUT_LAYERS, 0)}
        if "USE" in tokens:
            net["use"] = tokens[tokens.index("USE") + 1]
        index = 0
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                index = read_path(tokens, index + 1, net, defined, scale, path)
            else:
                index += 1
        nets[name] = net
    return nets


def read_path(tokens, index, net, defined, scale, path):
    layer = tokens[index]
    if layer not in ROUTING_LAYERS:
        raise FitError(f"DEF {path}: unknown routing layer {layer}")
    index += 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise FitError(f"DEF {path}: short point {values}")
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None:
                net["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "TAPER":
            index += 1
        elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            index += 2
        elif token == "VIRTUAL":
            index = tokens.index(")", index) + 1
        elif token in ("NEW", "+"):
            return index
        elif token.startswith(("Via", "via", "TopVia")) or token in defined:
            net["vias"][via_cut_layer(token, defined)] += 1
            index += 1
        else:
            raise FitError(f"DEF {path}: unparsed token {token} in a {layer} path")
    return index


# SPEF

def spef_units(lines):
    units = {}
    for line in lines:
        match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            units[match.group(1)] = float(match.group(2)) * UNITS[match.group(3).upper()]
    if set(units) != {"C", "R"}:
        raise FitError("SPEF: no *C_UNIT or *R_UNIT")
    return units


def body_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith((b"*C_UNIT", b"*R_UNIT", b"*DATE")):
                digest.update(line)
    return digest.hexdigest()


def read_spef(path):
    with open(path) as handle:
        header = [next(handle) for _ in range(30)]
    units = spef_units(header)
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            head = line[0]
            if head == "*":
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    parts = line.split()
                    key = names.get(parts[1], parts[1])
                    net = nets[clean(key)] = {"cap": float(parts[2]) * units["C"], "coupling": 0.0, "res": 0.0,
                                              "pins": 0}
                    section = None
                elif word in ("*CAP", "*RES", "*CONN"):
                    section = word
                elif word == "*END":
                    net = None
                    section = None
                elif word in ("*I", "*P") and section == "*CONN":
                    net["pins"] += 1
                elif net is None and re.match(r"\*\d+$", word):
                    names[word] = line.split(None, 1)[1].strip()
                continue
            if net is None:
                continue
            parts = line.split()
            if section == "*CAP" and len(parts) == 4:
                net["coupling"] += float(parts[3]) * units["C"]
            elif section == "*RES" and len(parts) == 4:
                net["res"] += float(parts[3]) * units["R"]
    if not nets:
        raise FitError(f"SPEF {path}: no *D_NET")
    return nets, units


# Fit

def nnls(matrix, target, iterations=200):
    columns = matrix.shape[1]
    passive = np.zeros(columns, bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        candidates = np.where(~passive & (gradient > 1e-12 * np.abs(gradient).max()))[0]
        if candidates.size == 0:
            break
        passive[candidates[np.argmax(gradient[candidates])]] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def error_table(label, size, fitted, actual, bins, size_name="routed length (um)"):
    lines = [f"{label}: |fit - SPEF| / SPEF per net"]
    lines.append(f"  {size_name:>20} {'nets':>7} {'median':>8} {'p90':>8} {'sum fit/SPEF':>13}")
    for low, high in bins:
        chosen = (size >= low) & (size < high) & (actual > 0)
        if not chosen.any():
            continue
        relative = np.abs(fitted[chosen] - actual[chosen]) / actual[chosen]
        total = fitted[chosen].sum() / actual[chosen].sum()
        span = f"{low:g} to {high:g}" if np.isfinite(high) else f"{low:g} and up"
        lines.append(f"  {span:>20} {chosen.sum():>7} {np.median(relative):>8.3f} "
                     f"{np.percentile(relative, 90):>8.3f} {total:>13.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="extraction per flow corner, the first is fitted")
    parser.add_argument("--estimate", required=True, help="placement estimate SPEF at unit wire RC")
    parser.add_argument("--run", default="", help="run name for the output's title line")
    parser.add_argument("--min-nets", type=int, default=1000)
    parser.add_argument("--min-match", type=float, default=0.99)
    args = parser.parse_args()

    corners = []
    for item in args.spef:
        if "=" not in item:
            raise FitError(f"--spef {item}: expected CORNER=FILE")
        corners.append(item.split("=", 1))

    routed = read_def(args.def_file)
    extracted, units = read_spef(corners[0][1])
    estimated, _ = read_spef(args.estimate)

    # Name match both ways
    wired = {name for name, net in routed.items()
             if sum(net["length"].values()) > 0 and net["use"] in ("SIGNAL", "CLOCK")}
    found = wired & set(extracted)
    log = [f"nets: {len(routed)} in the DEF, {len(wired)} routed signal and clock, "
           f"{len(extracted)} in the SPEF, {len(found)} in both"]
    if not wired or len(found) < args.min_match * len(wired):
        raise FitError(f"only {len(found)} of {len(wired)} routed nets are in the SPEF")
    if len(found) < args.min_match * len(extracted):
        raise FitError(f"only {len(found)} of {len(extracted)} SPEF nets are routed in the DEF")
    if len(found) < args.min_nets:
        raise FitError(f"{len(found)} nets, fewer than the {args.min_nets} needed for a fit")

    names = sorted(found)
    layers = [layer for layer in ROUTING_LAYERS if any(routed[n]["length"][layer] for n in names)]
    cuts = [cut for cut in CUT_LAYERS if any(routed[n]["vias"][cut] for n in names)]
    lengths = np.array([[routed[n]["length"][layer] for layer in layers] for n in names])
    vias = np.array([[routed[n]["vias"][cut] for cut in cuts] for n in names], float)
    cap = np.array([extracted[n]["cap"] for n in names])
    coupling = np.array([extracted[n]["coupling"] for n in names])
    res = np.array([extracted[n]["res"] for n in names])
    is_clock = np.array([routed[n]["use"] == "CLOCK" for n in names])
    total_length = lengths.sum(axis=1)
    log.append(f"fitted on {len(names)} nets ({is_clock.sum()} clock), {total_length.sum() / 1e6:.3f} m of wire")
    log.append(f"coupling share of the total capacitance: {coupling.sum() / cap.sum():.3f}")

    # Per-layer capacitance, then per-layer and per-via resistance
    cap_per_um = nnls(lengths, cap)
    res_terms = nnls(np.hstack([lengths, vias]), res)
    res_per_um = res_terms[:len(layers)]
    res_per_via = res_terms[len(layers):]
    cap_fit = lengths @ cap_per_um
    res_fit = np.hstack([lengths, vias]) @ res_terms

    bins = [(0, 20), (20, 100), (100, 500), (500, np.inf)]
    log += error_table("capacitance", total_length, cap_fit, cap, bins)
    log += error_table("resistance", total_length, res_fit, res, bins)

    # Placement estimate, signal and clock apart. The slope through the origin weights the long nets,
    # whose wire delay counts. The via stacks at the pins carry most of the extracted resistance
    # (8.8 ohm/um under 20 um against 1.1 ohm/um over 500 um on G13j), but the estimate would spread
    # them along the wire, so resistance is fitted with a separate term per pin that is left out.
    wire = {}
    for kind, chosen in (("signal", ~is_clock), ("clock", is_clock)):
        estimate = np.array([estimated.get(n, {}).get("cap", 0.0) for n in names]) / UNIT_CAP
        estimate_res = np.array([estimated.get(n, {}).get("res", 0.0) for n in names]) / UNIT_RES
        usable = chosen & (estimate > 0)
        if usable.sum() < 0.9 * chosen.sum() or not usable.any():
            raise FitError(f"placement estimate: {usable.sum()} of {chosen.sum()} {kind} nets have a length")
        length_est = estimate[usable].sum()
        if abs(estimate_res[usable].sum() / length_est - 1) > 0.02:
            raise FitError("placement estimate: resistance and capacitance give different lengths")
        lengths_est = estimate[usable]
        squares = (lengths_est ** 2).sum()
        pins = np.array([extracted[n]["pins"] for n in names], float)[usable]
        per_um, per_pin = nnls(np.column_stack([lengths_est, pins]), res[usable])
        wire[kind] = (per_um, (lengths_est * cap[usable]).sum() / squares)
        log.append(f"{kind} resistance: {per_um:.3f} ohm/um and {per_pin:.1f} ohm per pin")
        scale = np.full(usable.sum(), wire[kind][1])
        log += error_table(f"placement estimate, {kind}", estimate[usable], estimate[usable] * scale,
                           cap[usable], bins, "estimated length (um)")
        log.append(f"  routed over estimated length: {total_length[usable].sum() / length_est:.3f}")

    # Corners: same extraction, other capacitance unit
    scales = {}
    fitted_digest = body_digest(corners[0][1])
    for name, path in corners:
        with open(path) as handle:
            corner_units = spef_units([next(handle) for _ in range(30)])
        if corner_units["R"] != units["R"] or body_digest(path) != fitted_digest:
            raise FitError(f"SPEF {path}: differs from {corners[0][1]} in more than its capacitance unit")
        scales[name] = corner_units["C"] / units["C"]
    log.append("corners: " + ", ".join(f"{name} {scales[name] * units['C']:g} pF" for name, _ in corners))

    # Settings in kohm and pF per um
    def layer_lines(scale, corner):
        option = f" -corner {corner}" if corner else ""
        lines = []
        for index, layer in enumerate(layers):
            lines.append(f"set_layer_rc{option} -layer {layer} -resistance {res_per_um[index] / 1e3:.4e} "
                         f"-capacitance {max(cap_per_um[index] * scale, 1e-10):.4e}")
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc{option} -{kind} -resistance {wire[kind][0] / 1e3:.4e} "
                         f"-capacitance {wire[kind][1] * scale:.4e}")
        return lines

    first = corners[0][0]
    title = f" of run {args.run}" if args.run else ""
    out = [f"# Layer and via RC fitted to the sign-off's extraction{title} (scripts/rc_fit.py)", ""]
    out.append(f"# {first.capitalize()} corner, also the default for sessions without corners")
    out += layer_lines(1.0, "")
    out.append("")
    out.append("# Vias; the top vias carry no signal route, so they take the sign-off's cut values")
    for cut in CUT_LAYERS:
        ohms = res_per_via[cuts.index(cut)] if cut in cuts else SIGNOFF_CUTS[cut]
        out.append(f"set_layer_rc -via {cut} -resistance {ohms / 1e3:.4e}")
    for name, _ in corners[1:]:
        out.append("")
        out.append(f"# The {name} corner's extraction has {scales[name]:.3g} times the {first} corner's capacitance")
        out.append(f'if {{[sta::find_scene {name}] ne "NULL"}} {{')
        out += ["  " + line for line in layer_lines(scales[name], name)]
        out.append("}")

    print("\n".join(out))
    print("\n".join(log), file=sys.stderr)
    fits = [f"{layer} {cap_per_um[i] * 1e6:.1f} aF/um {res_per_um[i]:.3f} ohm/um" for i, layer in enumerate(layers)]
    fits += [f"{cut} {res_per_via[i]:.2f} ohm" for i, cut in enumerate(cuts)]
    print("fit: " + ", ".join(fits), file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except (FitError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"rc_fit: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
