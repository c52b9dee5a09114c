# Seriema-PTX

Seriema-PTX is a pilot-tone motion extractor for 32-coil MR receive arrays. Two 8-bit source-synchronous
sample ports bring in 32 coils of 16-bit I/Q. A time-shared mixer brings the pilot tone to DC,
integrate-and-dump accumulators close a snapshot every 96 to 4,096 samples, and three
multiply-accumulate lanes filter every coil into a cardiac and a respiratory band, update one covariance
matrix per band and take one power-iteration step towards each principal eigenvector. The projections
leave as 8-byte motion samples on a 60 MHz port, with a cardiac trigger and a respiratory gate. A mode-0
SPI slave configures the part.

The chip is one flat level, `ptx_top`, in IHP SG13G2 at 120 MHz, with ten SRAMs and 57 pads.

![Placed chip](runs/img/ptx_top_place.png)

The picture is the placement of run P3: banks in facing pairs in the west and east columns around
empty 150 um channels, the accumulator SRAM south and the coefficient SRAM north in the center, lanes
in orange.

![Routed chip](runs/img/ptx_top_route.png)

The routed chip of run E4 as the flow streams it, before seal ring and fill (drawn by
`scripts/gds_picture.py`).

## Status

Not signed off. The full-size chip (three lanes, ten SRAMs, 57 pads, 83,441 logic cells) has been
synthesized, placed, given its clock trees, routed without overflow or router violation, repaired on
the sign-off's own extraction in an ECO round, and streamed with the kit's seal ring and fill (run
E4). Hold now passes in both modes at every corner, and setup at the slow corner misses by 0.42 ns on
12 of 26,669 endpoints (1.25 ns on 420 before the RTL timing rework). Slew and capacitance limits are
still broken on 81 and 38 pins, two clock pins have 206 ps of slew at typical, mo_clk's pin misses its
shift-mode budget by 0.27 ns, and the routed utilization is 54.9% against a band of 50 to 54%. Each
miss is a row in `signoff/pending`. The sign-off's `top_layer` item counts the kit's pad pins on
TopMetal2 as nets above Metal5; it stays open as a `tool:` row, and `make signal-layers` stands in
for it (no signal or clock wire above Metal5).

Layout figures come from run 4: the flow inputs of commit 3c54a67 up to detailed routing, and the ECO
round with `flow/eco.tcl` and `flow/ptx_top.sdc` of commit 9c37d3d (`runs/route_4.rst`). Sign-off
figures come from `signoff run` on that database (the full run in `build/signoff/ptx_top` and the
timing group in `build/signoff/t4`). Later commits change documents, records and the pending list,
apart from the board load of spi_miso, which went back to the locked 10 pF (commit 0f829b5; the
sign-off already reads that value), and commit 6c29070, which changes `flow/eco.tcl` and
`flow/route.tcl` for the next run: tie cells of SRAM inputs go to their pins without antenna diodes,
and the ECO's setup margin is 0.2 ns. Its trial on the E4 database is run E5 in `runs/route_4.rst`.

RTL freeze was declared at commit 6387f49. The RTL was changed after it once (commit 7d993da), on the
paths that the sign-off's setup report of R3 named: the sine table read, the crossbar's bank select,
the lanes' and the normalizer's products and the CORDIC step. Run records are in `runs/`, and the run
table in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at every corner, scan, gates, OCV and uncertainty in | sign-off: setup -0.42 ns at the slow corner (12 of 26,669 endpoints, TNS -1.72 ns), met at typical and fast; hold +0.081 ns, met in both modes at every corner; mo_clk's pin -0.27 ns in shift mode. Flow: -0.31 ns after placement (goal -0.42), -0.22 after the tree, -0.48 at global routing | E4 sign-off (`t4`); P4, C4, G4 |
| Constraints | port budgets, bounds on crossings, exceptions | sdc, constrained and exceptions passed | E4 sign-off |
| Electrical | Liberty and SDC limits | 81 slew and 38 capacitance misses at the slow corner (530 and 306 in R3); clock slew 206 ps on 2 pins at typical | E4 sign-off (`t4`) |
| Routing | no overflow, no router violation, signals on Metal2 to Metal5 | global routing 0 overflow; detailed routing 0 violations, antenna clean, also after the ECO round; `make signal-layers`: no signal wire above Metal5 | G4, R4, E4 |
| Placement, grid, antenna, corners, parasitics | sign-off | passed | E4 sign-off |
| Utilization | 52% of the free core | 49.5% after placement; 54.9% on the routed database (band 50 to 54%, own check fails, pending) | P4, E4, `make utilization` |
| LVS | sign-off | passed, 26 of 26 items, on the sealed GDS | E4 sign-off |
| Bank access | 5 edges for every bank | 5 on every bank, no negative slack at the slow and fast corners (bank request stage +0.12 ns and more; -0.86 ns in R3); hand-off note `runs/bank_latency.rst` | E4, `make bank-latency` |
| Current density | technology LEF's DC limits | passed, worst TopVia2 at 0.18 of its limit | E4, `make current-density` |
| Core and die at freeze | core height from 52% of the placed cells | core 2,990 x 1,798 um (5,376,020 um2), die 3,700 x 2,508 um (9,279,600 um2); `make outline` passes | P3, E4 |
| Fill and DRC | kit's density rules, no DRC marker | density rules pass on the sealed E4 GDS with no marker (Metal2 was 23.9% of the die in R3). The main rules' partial report at landing has 21,780 Metal3 to Metal5 fill shapes off the manufacturing grid, 698 recommended pad exit-length markers (Pad.fR) and 5 TM1Fil.c markers; one main-rule deck was still running | E4 sign-off (`build/signoff/ptx_top/drc`) |
| Bench | every run passes on the RTL | 12 of 12 runs, bit-exact against the model, each at its own cov_shift; a 13th run (`pause`) passes by hand | E4 sign-off `bench` |
| Snapshot latency at the shortest window | 4,900 cycles (locked, four lanes) | 5,689 cycles at three lanes, against a 96-sample window of 7,373 cycles (open, `lock:` row) | bench `test=workload`, 7d993da |
| Size | about 32,000 cells (estimate); size check 96,000 | 83,441 logic cells; size check passed | E4 sign-off |
| Equivalence, structure, crossings, coverage | sign-off | passed | E4 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 16 of 20; survivors explained in `doc/verification.rst` | RTL 7d993da, bench c5fdede |
| Early sign-off | SDC and exceptions | lock, sdc, constrained, exceptions passed | CI run of commit 0f829b5 |
| Floorplan and scan targets | pads, macros, halos, channels, chains, layers | passed; bad case rejected | CI run of commit 0f829b5 |
| Scan shift | every chain shifts | 8 chains, 12,981 flops, every bit at its `mo_data` pin after the chain's length; bad case rejected | E4, `make scan-shift` |
| No unknown output after reset | four-state simulation | every output known from the first core cycle after reset; bad case rejected | E4 netlist, `make xcheck` |
| CI | `.ci/run` with an empty HOME, about 20 minutes | passed in 1,251 s at four threads beside other runs | commit 0f829b5 |

## Open items

Open, with the reason:

* Setup at the slow corner misses by 0.42 ns on 12 endpoints inside a lane (`b1` to `part_hl`). The
  ECO round read them at -0.25 ns in its two-corner view and stopped there, so the next round needs a
  larger setup margin.
* 81 slew and 38 capacitance misses remain. Most slew misses are tied SRAM inputs whose tie cells
  stand outside the 20 um halo with an antenna diode that `flow/route.tcl` adds to every SRAM pin,
  although the tie cell's output already protects the net. The capacitance misses are spi_miso's pad
  (the locked 10 pF plus the pad's own 0.25 pF, beyond its tables) and crossbar fanout buffers that the
  ECO left.
* DRC of the sealed E4 GDS: the new fill's later passes align to each free polygon, which puts
  21,780 Metal3 to Metal5 fill shapes off the 5 nm grid (`scripts/gds_finish.py` must snap them), and
  the pad exit-length rules (Pad.fR) and TM1Fil.c give markers not yet diagnosed.
* Two clock pins have 206 ps of slew at typical (limit 150), and mo_clk's pin misses its shift-mode
  budget by 0.27 ns.
* Utilization on the routed database is 54.9%, over the 54% band.
* The sign-off's `top_layer` item fails on the kit's pad pins on TopMetal2 (`tool:` row);
  `make signal-layers` stands in.
* The lane placement guide is off: with it, the placer's region overflow stayed at 2.82.
* Timing-driven global placement is off, because OpenSTA stops on an assertion in
  `RequiredCmp::requiredsSave` inside the resizer's rebuffering (a fault of the tool).
* The locked snapshot goal of 4,900 cycles assumes four lanes and a 64-sample window, and the sizing
  rule chose three lanes, so it stays open in `signoff/pending`. The design is over twice the estimate
  of 32,000 cells.
* The four-state check runs on the synthesized netlist, because Icarus stops on the sequencer's
  array of packed structures. The `pause` run is not among the sign-off's twelve runs.
* The package fit of the 38 south pads on a 64-lead QFN is an open item for the customer.

Closed: the specification and interface, the design review table (A1 to A10, B1 to B6, C1 to C9), the
bit-exact model with the access-plan check for LANES 3 to 6, the full RTL with its pipelining, RTL
freeze, the testbench, the size check, coverage and mutants, the own checks (scan shift, four-state
reset, utilization, outline, bank latency, current density, signal layers), each seen to reject a bad
case, and the flow from RTL to a sealed, filled GDS with an ECO round on the routed database.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, verification plan, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/ptx_sine_rom.sv` is generated by `scripts/gen_sine_rom.py` |
| `model/` | bit-exact reference model, bank access-plan check, bench case generator, model tests |
| `tb/` | self-checking top-level testbench, scan shift and four-state benches |
| `tests/cases/` | bench cases written by `model/gen_cases.py`, and the bad cases of the own checks |
| `flow/` | constraints and the physical flow (OpenROAD-flow-scripts with the team's hooks) |
| `scripts/` | the project's own checks and utilities |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records and pictures |

## Tools

The project needs these tools on the machine: `signoff` (the project's sign-off, which judges every
check that it makes; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with numpy and pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs the Python packages and runs `make -j2 ci` |
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement (no timing repair), `signoff run --early` on the placed database, and the floorplan check with its bad case |
| `make model-test` | the model's pytest suite, with the bank access plan for LANES 3 to 6 |
| `make cases` | writes the bench cases from the model |
| `make place` | synthesis, floorplan, scan and placement in `build/ptx_top/` |
| `make gds` | clock tree with shift-mode hold repair, routing, the ECO round on the sign-off's extraction (`make eco`), the flow's GDS, then the seal ring and fill (`6_sealed.gds`) |
| `make signoff` | everything above, `signoff run signoff/ptx_top.toml`, then the own checks below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck` | scan shift through all eight chains; no unknown output after reset |
| `make utilization`, `make outline` | utilization as the specification defines it; die and core outline |
| `make bank-latency` | stages and slacks of every bank's access, written to `runs/bank_latency.rst` |
| `make current-density` | DC current density of every strap and via from the sign-off's drop analysis |

Each own check has a `-bad` target that passes only when the check rejects its bad case.
`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs changes.
