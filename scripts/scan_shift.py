#!/usr/bin/env python3
"""Scan shift simulation of every chain of the ptx_top netlist written from a placed or routed database."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_CLOCKS = ["core_clk"] * 5 + ["sa_clk", "sb_clk", "spi_sclk"]
EXTRA_SHIFTS = 128
DROPPED_MASTERS = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp", "sg13g2_Filler*", "sg13g2_Corner",
                   "bondpad_*"]
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

WRITE_NETLIST_TCL = """\
read_db {odb}
set drop {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    foreach pattern {{{patterns}}} {{
      if {{[string match $pattern [$master getName]]}} {{ lappend drop [$master getName] }}
    }}
  }}
}}
write_verilog -remove_cells $drop {netlist}
"""


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL  scan shift: {message}")
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} not found: {path}")
    return Path(path)


def need_tool(name):
    path = shutil.which(name)
    if not path:
        raise CheckError(f"{name} not found on PATH")
    return path


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}\n" + "\n".join(tail))


def read_report(path):
    lengths = {}
    for line in need_file(path, "scan chain report").read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+)\s+(\d+) flops\s+head (\S+)\s+tail (\S+)", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4), match.group(5))
    if sorted(lengths) != list(range(len(CHAIN_CLOCKS))):
        raise CheckError(f"{path} lists chains {sorted(lengths)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain, (clock, _, _, _) in lengths.items():
        if clock != CHAIN_CLOCKS[chain]:
            raise CheckError(f"{path}: chain {chain} is on {clock}, expected {CHAIN_CLOCKS[chain]}")
    return lengths


def parse_netlist(path):
    """Cells of the top module as name -> (master, {pin: net})."""
    text = path.read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            connections[pin.group(1)] = pin.group(2)
        cells[name.strip()] = (master, connections)
    return cells


def trace_chains(cells):
    """Follow every chain from its scan-in pad through SCD pins, buffers and inverters to its scan-out mux."""
    sinks = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))

    def next_stage(net, chain):
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for name, pin in sinks.get(current, []):
                master = cells[name][0]
                if pin == "SCD" and SCAN_FLOPS.match(master):
                    found.append((name, inverted))
                elif name == f"ptx_scan_out_{chain}" and pin == "A1":
                    found.append((name, inverted))
                elif pin == "A" and BUFFERS.match(master):
                    frontier.append((cells[name][1]["X"], inverted))
                elif pin == "A" and INVERTERS.match(master):
                    frontier.append((cells[name][1]["Y"], inverted ^ 1))
        return found

    traced = {}
    for chain in range(len(CHAIN_CLOCKS)):
        pad = cells.get(f"u_pad_sa_data_{chain}")
        if pad is None or "p2c" not in pad[1]:
            raise CheckError(f"pad u_pad_sa_data_{chain} or its p2c net is missing from the netlist")
        if f"ptx_scan_out_{chain}" not in cells:
            raise CheckError(f"scan-out mux ptx_scan_out_{chain} is missing from the netlist")
        net = pad[1]["p2c"]
        order = []
        parity = 0
        problem = ""
        seen = set()
        while True:
            found = next_stage(net, chain)
            if len(found) != 1:
                problem = f"after {len(order)} flops the scan path fans out to {len(found)} scan inputs"
                break
            name, inverted = found[0]
            parity ^= inverted
            if name == f"ptx_scan_out_{chain}":
                break
            if name in seen:
                problem = f"loop at {name}"
                break
            seen.add(name)
            order.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                problem = f"{name} has no Q net"
                break
        traced[chain] = (order, parity, problem)
    return traced


def compare(bits_file, lengths, steps):
    rows = {}
    for line in need_file(bits_file, "bench output").read_text().splitlines():
        chain, kind, text = line.split()[1:4]
        rows[(int(chain), kind)] = text
    results = {}
    for chain in range(len(CHAIN_CLOCKS)):
        driven = rows.get((chain, "in"))
        seen = rows.get((chain, "out"))
        if driven is None or seen is None or len(driven) != steps or len(seen) != steps:
            raise CheckError(f"bench output lacks chain {chain}")
        length = lengths[chain]
        window = range(length, steps)
        unknown = sum(1 for step in window if seen[step] not in "01")
        wrong = sum(1 for step in window if seen[step] != driven[step - length])
        # Find the shift count that fits, to say what a failing chain really does
        best = None
        for delay in range(1, steps - EXTRA_SHIFTS // 2):
            if all(seen[step] == driven[step - delay] for step in range(delay, steps)):
                best = delay
                break
        results[chain] = (len(window), wrong, unknown, best)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="placed or routed database to write the netlist from")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from --odb")
    parser.add_argument("--report", help="scan_chains.rpt of the flow (default: next to --odb under reports/)")
    parser.add_argument("--work", default=str(ROOT / "build/own_sim/scan"), help="build folder")
    parser.add_argument("--edit", help="script that rewrites a copy of the netlist before simulation")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        flow_home = os.environ.get("FLOW_HOME")
        pdk_root = os.environ.get("PDK_ROOT")
        if not flow_home or not pdk_root:
            raise CheckError("FLOW_HOME and PDK_ROOT must be set")
        platform = Path(flow_home) / "platforms/ihp-sg13g2/verilog"
        sram = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        cell_model = need_file(platform / "sg13g2_stdcell.v", "cell model")
        io_model = need_file(platform / "sg13g2_io.v", "pad model")
        sram_models = [need_file(sram / name, "SRAM model") for name in SRAM_MODELS]
        bench = need_file(ROOT / "tb/ptx_scan_tb.sv", "scan bench")
        iverilog = need_tool("iverilog")
        vvp = need_tool("vvp")

        # Netlist
        if args.netlist:
            netlist = need_file(args.netlist, "netlist")
            report = args.report
        else:
            if not args.odb:
                raise CheckError("give --odb or --netlist")
            odb = need_file(args.odb, "database").resolve()
            netlist = work / "ptx_top.v"
            script = work / "write_netlist.tcl"
            script.write_text(WRITE_NETLIST_TCL.format(odb=odb, patterns=" ".join(DROPPED_MASTERS),
                                                       netlist=netlist))
            if netlist.exists():
                netlist.unlink()
            run([need_tool("openroad"), "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                work / "write_netlist.log")
            need_file(netlist, "netlist written by openroad")
            report = args.report or str(odb.parent).replace("/results/", "/reports/") + "/scan_chains.rpt"
        if not report:
            raise CheckError("give --report with --netlist")
        expected = read_report(report)
        print(f"scan shift: netlist {netlist}")
        print(f"scan shift: chains from {report}")

        if args.edit:
            edited = work / "ptx_top_edited.v"
            run([sys.executable, str(need_file(args.edit, "edit script")), str(netlist), str(edited)],
                work / "edit.log")
            print(Path(work / "edit.log").read_text().strip())
            netlist = need_file(edited, "edited netlist")

        # Static trace
        cells = parse_netlist(netlist)
        traced = trace_chains(cells)
        failures = []
        for chain, (clock, length, head, tail) in sorted(expected.items()):
            order, parity, problem = traced[chain]
            note = f"traced {len(order)}"
            if problem:
                note += f", {problem}"
            if parity:
                note += ", inverted"
            print(f"chain {chain} {clock:8s} {length:5d} flops in the report, {note}")
            if problem or len(order) != length:
                failures.append(f"chain {chain} trace: {len(order)} flops against {length} in the report"
                                + (f" ({problem})" if problem else ""))
            elif order[0].replace("\\", "") != head.replace("\\", "") or \
                    order[-1].replace("\\", "") != tail.replace("\\", ""):
                failures.append(f"chain {chain} trace: head or tail differs from the report")
            if parity:
                failures.append(f"chain {chain} trace: odd number of inversions")

        # Cell model for Icarus: without specify blocks, which it cannot parse, and so without the
        # delayed_ copies of the inputs that their timing checks drive. Every flop and latch output gets
        # 0.1 ns, so that a flop behind a deeper clock path (clock gate, clock tree) does not take the
        # new value of its neighbour in the same time step.
        model = re.sub(r"\n\s*specify\b.*?endspecify", "", cell_model.read_text(), flags=re.S)
        model = re.sub(r"^\s*wire delayed_.*\n", "", model, flags=re.M)
        model = model.replace("delayed_", "")
        model, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #(0.1) (\1, ", model)
        if count == 0:
            raise CheckError(f"no flop output found to delay in {cell_model}")
        cells_copy = work / "sg13g2_stdcell_icarus.v"
        cells_copy.write_text(model)

        # The flow gives the scan-out mux and its output net one name, which Verilog does not allow
        sim_netlist = work / "ptx_top_sim.v"
        text = netlist.read_text()
        text = re.sub(r"\bwire ptx_scan_out_(\d+);", r"wire ptx_scan_out_\1_net;", text)
        text = re.sub(r"\(ptx_scan_out_(\d+)\s*\)", r"(ptx_scan_out_\1_net)", text)
        sim_netlist.write_text(text)

        # Simulation
        steps = max(length for _, length, _, _ in expected.values()) + EXTRA_SHIFTS
        simulation = work / "scan.vvp"
        run([iverilog, "-g2012", "-DFUNCTIONAL", "-o", str(simulation), "-s", "ptx_scan_tb", str(bench),
             str(sim_netlist), str(cells_copy), str(io_model)] + [str(model) for model in sram_models],
            work / "compile.log")
        bits = work / "scan_bits.txt"
        if bits.exists():
            bits.unlink()
        run([vvp, "-n", str(simulation), f"+steps={steps}", f"+seed={args.seed}", f"+out={bits}"],
            work / "simulate.log")
        if "FAIL" in (work / "simulate.log").read_text():
            raise CheckError(f"bench reported a failure, see {work / 'simulate.log'}")

        lengths = {chain: length for chain, (_, length, _, _) in expected.items()}
        results = compare(bits, lengths, steps)
        for chain, (checked, wrong, unknown, best) in sorted(results.items()):
            status = "ok" if wrong == 0 else "wrong"
            arrival = f"data arrives after {best} shifts" if best else "no shift count fits the data"
            print(f"chain {chain} {CHAIN_CLOCKS[chain]:8s} {lengths[chain]:5d} shifts  {checked} bits checked, "
                  f"{wrong} wrong, {unknown} unknown, {arrival}  {status}")
            if wrong:
                failures.append(f"chain {chain} shift: {wrong} of {checked} bits wrong at mo_data[{chain}], "
                                f"{arrival} instead of {lengths[chain]}")
    except CheckError as error:
        fail(str(error))

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  scan shift: {len(failures)} problems")
        sys.exit(1)
    total = sum(lengths.values())
    print(f"PASS  scan shift: {len(lengths)} chains, {total} flops, every bit at its mo_data pin after the "
          f"chain's length")


if __name__ == "__main__":
    main()
