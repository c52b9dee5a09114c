#!/usr/bin/env python3
"""Hold the flow's settings and a placed ptx_top database to the floorplan and scan plan."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

HALO = 20.0
MIN_CHANNEL = 150.0
UTILIZATION_TARGET = 52.0
UTILIZATION_TRIAL = (42.0, 62.0)
UTILIZATION_FREEZE = (50.0, 54.0)
# Guided cells whose centres lie in the guide's band after detailed placement
GUIDE_SHARE = 0.90


def bus(name, bits):
    return [f"u_pad_{name}_{bit}" for bit in bits]


def supplies(index):
    return [f"u_pad_iovss_{index}", f"u_pad_iovdd_{index}", f"u_pad_vss_{index}", f"u_pad_vdd_{index}"]


# Pad table: south and north from the west, east and west from the south
PADS = {
    "south": bus("sa_data", range(4)) + ["u_pad_sa_clk", "u_pad_sa_frame"] + bus("sa_data", range(4, 8))
    + supplies(0)
    + bus("sb_data", range(4)) + ["u_pad_sb_clk", "u_pad_sb_frame"] + bus("sb_data", range(4, 8))
    + supplies(1)
    + bus("mo_data", range(4)) + ["u_pad_mo_clk", "u_pad_mo_valid"] + bus("mo_data", range(4, 8)),
    "east": ["u_pad_mo_cardiac_trig", "u_pad_mo_resp_gate", "u_pad_iovdd_2", "u_pad_iovss_2",
             "u_pad_vdd_2", "u_pad_vss_2"],
    "north": ["u_pad_iovss_3", "u_pad_iovdd_3", "u_pad_spi_sclk", "u_pad_spi_cs_n", "u_pad_spi_mosi",
              "u_pad_spi_miso", "u_pad_irq_n", "u_pad_core_clk", "u_pad_rst_n", "u_pad_test_mode",
              "u_pad_scan_en"],
    "west": ["u_pad_vdd_3", "u_pad_vss_3"],
}
SIDE_SETTING = {"south": "IO_SOUTH_PINS", "east": "IO_EAST_PINS", "north": "IO_NORTH_PINS",
                "west": "IO_WEST_PINS"}
CHAINS = ["core_clk"] * 5 + ["sa_clk", "sb_clk", "spi_sclk"]
CLOCK_PADS = {"u_pad_core_clk": "core_clk", "u_pad_sa_clk": "sa_clk", "u_pad_sb_clk": "sb_clk",
              "u_pad_spi_sclk": "spi_sclk"}
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
ACCUM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
COEF = "RM_IHPSG13_1P_256x32_c2_bm_bist"


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {what}{'  (' + detail + ')' if detail else ''}")
        if not ok:
            self.failures += 1

    def skip(self, what, reason):
        print(f"skip  {what}  ({reason})")


def read_settings(paths):
    """Exported variables of make-style files; later files override earlier ones."""
    settings = {}
    for path in paths:
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def dump_facts(odb, guide_cells):
    facts = tempfile.NamedTemporaryFile(suffix=".json", delete=False).name
    env = dict(os.environ, PTX_ODB=odb, PTX_FACTS=facts, PTX_HALO=str(HALO), PTX_GUIDE_CELLS=guide_cells)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan_facts.tcl")
    run = subprocess.run(["openroad", "-no_splash", "-exit", script], env=env, capture_output=True, text=True,
                         timeout=1800)
    if run.returncode != 0 or not os.path.getsize(facts):
        sys.stdout.write(run.stdout[-3000:] + run.stderr[-3000:])
        raise SystemExit(f"FAIL  could not read {odb}")
    with open(facts) as handle:
        result = json.load(handle)
    os.unlink(facts)
    return result


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_settings(check, settings):
    for side, names in PADS.items():
        got = settings.get(SIDE_SETTING[side], "").split()
        check.item(got == names, f"settings: {side} pad order", first_difference(got, names))
    expected = {"PTX_BANK_LOWER": "MX", "PTX_BANK_UPPER": "R0", "PTX_ACCUM_ORIENT": "MX",
                "PTX_COEF_ORIENT": "R0", "PTX_MACRO_HALO": "20", "MIN_ROUTING_LAYER": "Metal2",
                "MAX_ROUTING_LAYER": "Metal5"}
    for key, value in expected.items():
        check.item(settings.get(key) == value, f"settings: {key} = {value}", f"is {settings.get(key)}")
    channel = float(settings.get("PTX_CHANNEL", "0"))
    check.item(channel >= MIN_CHANNEL, f"settings: bank channel at least {MIN_CHANNEL:.0f} um", f"{channel:.0f}")
    chains = settings.get("PTX_SCAN_CHAINS", "").split()
    check.item(chains == CHAINS, "settings: eight scan chains, one clock each", " ".join(chains))


def first_difference(got, want):
    for index, (left, right) in enumerate(zip(got, want)):
        if left != right:
            return f"position {index}: {left} where {right} belongs"
    if len(got) != len(want):
        return f"{len(got)} pads, {len(want)} planned"
    return ""


def check_pads(check, facts):
    core = facts["core"]
    sides = {side: [] for side in PADS}
    for pad in facts["pads"]:
        x0, y0, x1, y1 = pad["box"]
        center = ((x0 + x1) / 2, (y0 + y1) / 2)
        if y1 <= core[1]:
            sides["south"].append((center[0], pad["name"]))
        elif y0 >= core[3]:
            sides["north"].append((center[0], pad["name"]))
        elif x0 >= core[2]:
            sides["east"].append((center[1], pad["name"]))
        else:
            sides["west"].append((center[1], pad["name"]))
    for side, names in PADS.items():
        got = [name for _, name in sorted(sides[side])]
        check.item(got == names, f"layout: {side} pads in order", first_difference(got, names))


def check_macros(check, facts):
    macros = facts["macros"]
    core = facts["core"]
    middle = (core[0] + core[2]) / 2
    banks = {}
    for macro in macros:
        match = re.search(r"u_bank_(\d)", macro["name"])
        if macro["master"] == BANK and match:
            banks[int(match.group(1))] = macro
    check.item(sorted(banks) == list(range(8)), "layout: eight banks found by master and hierarchy")
    for index, bank in sorted(banks.items()):
        want = "MX" if index % 2 == 0 else "R0"
        west = bank["box"][2] <= middle
        check.item(bank["orient"] == want and west == (index < 4),
                   f"layout: bank {index} {want} in the {'west' if index < 4 else 'east'} column",
                   f"{bank['orient']} at x {bank['box'][0]:.1f}")
    for lower in (0, 2, 4, 6):
        if lower in banks and lower + 1 in banks:
            low, high = banks[lower]["box"], banks[lower + 1]["box"]
            channel = high[1] - low[3]
            aligned = abs(low[0] - high[0]) < 1.0
            check.item(channel >= MIN_CHANNEL and aligned,
                       f"layout: banks {lower} and {lower + 1} face a channel of at least {MIN_CHANNEL:.0f} um",
                       f"{channel:.1f} um")

    accum = [macro for macro in macros if macro["master"] == ACCUM and "u_accum/" in macro["name"]]
    coef = [macro for macro in macros if macro["master"] == COEF and "u_coef/" in macro["name"]]
    check.item(len(accum) == 1 and len(coef) == 1, "layout: accumulator and coefficient SRAMs found")
    if accum:
        box = accum[0]["box"]
        centered = box[0] > middle - (box[2] - box[0]) and box[2] < middle + (box[2] - box[0])
        south = box[3] < (core[1] + core[3]) / 2
        check.item(accum[0]["orient"] == "MX" and centered and south,
                   "layout: accumulator SRAM center south, pins facing north", accum[0]["orient"])
    if coef:
        box = coef[0]["box"]
        # The bulk of the lanes: nine in ten of their cells lie below the SRAM
        lanes = sorted(facts["lane_y"])
        lane_top = lanes[int(0.9 * (len(lanes) - 1))] if lanes else None
        north = lane_top is not None and box[1] >= lane_top
        check.item(coef[0]["orient"] == "R0" and north, "layout: coefficient SRAM north of the lanes, pins down",
                   f"{coef[0]['orient']} at y {box[1]:.0f}, nine in ten lane cells below y {lane_top}")


def check_guide(check, facts, settings):
    if settings.get("PTX_LANE_GUIDE") != "1":
        check.skip("layout: lane guide", f"not checked: PTX_LANE_GUIDE = {settings.get('PTX_LANE_GUIDE')}, "
                   "the flow places without the guide")
        return
    guide = facts["guide"]
    check.item(len(guide) == 4, "layout: lane guide recorded in the database",
               "" if len(guide) == 4 else "no ptx_lane_guide property: placed without the guide")
    if len(guide) == 4:
        core = facts["core"]
        middle = (core[0] + core[2]) / 2
        banks = [macro["box"] for macro in facts["macros"] if macro["master"] == BANK]
        west = max((box[2] for box in banks if box[2] < middle), default=core[0])
        east = min((box[0] for box in banks if box[0] > middle), default=core[2])
        check.item(west < guide[0] < guide[2] < east,
                   "layout: lane guide between the bank columns",
                   f"band x {guide[0]:.0f} to {guide[2]:.0f}, columns end at {west:.0f} and {east:.0f}")
    share = facts["guided_in"] / facts["guided"] if facts["guided"] else 0.0
    check.item(facts["guided"] > 0 and share >= GUIDE_SHARE,
               f"layout: guided cells ({settings.get('PTX_LANE_GUIDE_CELLS')}) in the guide's band "
               f"(at least {100 * GUIDE_SHARE:.0f}%)",
               f"{facts['guided_in']} of {facts['guided']} ({100 * share:.1f}%)")


def check_utilization(check, facts, freeze):
    core = facts["core"]
    keep_outs = []
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        box = [max(core[0], x0 - HALO), max(core[1], y0 - HALO), min(core[2], x1 + HALO), min(core[3], y1 + HALO)]
        if box[0] < box[2] and box[1] < box[3]:
            keep_outs.append(box)
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keep_outs)
    utilization = 100.0 * facts["cell_area"] / free
    low, high = UTILIZATION_FREEZE if freeze else UTILIZATION_TRIAL
    check.item(low <= utilization <= high,
               f"layout: utilization {utilization:.1f}% (target {UTILIZATION_TARGET:.0f}%, "
               f"{'freeze' if freeze else 'trial'} band {low:.0f} to {high:.0f}%)",
               f"{facts['cell_area'] / 1e6:.3f} mm2 of cells over {free / 1e6:.3f} mm2")
    check.item(facts["unplaced"] == 0, "layout: every standard cell placed", f"{facts['unplaced']} unplaced")
    intruders = facts["halo_intruders"]
    check.item(not intruders, f"layout: {HALO:.0f} um halos clear of cells",
               f"{len(intruders)} cells, first {intruders[0]}" if intruders else "")


def check_scan(check, facts):
    flops = facts["flops"]
    placed = {}
    for index, chain in enumerate(facts["chains"]):
        clocks = {CLOCK_PADS.get(root.split("/")[0], root) for _, root in chain}
        want = CHAINS[index]
        check.item(len(chain) > 0 and clocks == {want},
                   f"scan: chain {index} from sa_data[{index}] on {want} alone",
                   f"{len(chain)} flops, clocks {' '.join(sorted(clocks))}")
        for name, _ in chain:
            placed[name] = placed.get(name, 0) + 1
        driver = facts["scan_out"][index]
        check.item(driver.split(" ")[-1].startswith("sg13g2_mux2"),
                   f"scan: mo_data[{index}] behind its scan-out mux", driver)
    missing = [name for name in flops if name not in placed]
    twice = [name for name, count in placed.items() if count > 1]
    check.item(not missing and not twice, f"scan: every flop on exactly one chain ({len(flops)} flops)",
               f"{len(missing)} on none, first {missing[0] if missing else '-'}; {len(twice)} on two")


def check_grid(check, facts):
    layers = set(facts["supply_layers"])
    for layer in ("Metal1", "Metal5", "TopMetal1", "TopMetal2"):
        check.item(layer in layers, f"grid: supply wiring on {layer}")
    check.item(not layers & {"Metal2", "Metal3", "Metal4"}, "grid: no supply straps on Metal2 to Metal4",
               " ".join(sorted(layers)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True,
                        help="make-style settings; later files override earlier ones")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", help="SDC whose scan chain clocks must match")
    parser.add_argument("--freeze", action="store_true", help="hold utilization to the freeze band")
    parser.add_argument("--no-scan", action="store_true", help="the database has no stitched chains yet")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    check_settings(check, settings)
    if args.sdc:
        text = open(args.sdc).read()
        match = re.search(r"set chain_clocks \{([^}]*)\}", text)
        check.item(bool(match) and match.group(1).split() == CHAINS, "sdc: shift budgets use the chain clocks")
    if not os.path.exists(args.odb):
        check.item(False, f"database {args.odb} exists")
    else:
        facts = dump_facts(args.odb, settings.get("PTX_LANE_GUIDE_CELLS", ""))
        check_pads(check, facts)
        check_macros(check, facts)
        check_utilization(check, facts, args.freeze)
        check_guide(check, facts, settings)
        check_grid(check, facts)
        if not args.no_scan:
            check_scan(check, facts)
    print(f"check_floorplan: {'FAIL, ' + str(check.failures) + ' failed' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
