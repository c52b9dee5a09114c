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

## Status

Not signed off. The full-size chip (three lanes, ten SRAMs, 57 pads, 123,451 standard cells at
placement) has been synthesized, placed, given its clock trees, routed without overflow or router
violation, repaired for antennas, and streamed with the kit's seal ring and fill (run R3,
`6_sealed.gds`). The sign-off of the routed chip ran in three groups side by side
(`build/signoff/phys`, `func`, `decks`). At the time of these figures the timing and layout checks
had given their verdicts except drop analysis and routing, the function and logic checks all but
mutants, gate simulation and the RTL match, and DRC and LVS had only started. Setup at the slow
corner misses by 1.25 ns, a few scan paths miss hold by 29 ps at the fast corner, and slew and
capacitance limits are broken, so the chip fails sign-off as it stands (rows in `signoff/pending`).

Layout figures come from the flow inputs of commit 62dab17 (runs P3, C3, G3, R3), with a core 1,775 um
high. The checks that ran on the RTL name their commit in the table. Later commits change documents,
checks, sign-off entries and records only, apart from the frozen core height of 1,798 um, which the
next layout run takes.

RTL freeze is declared at commit 6387f49: later RTL changes need a reason from a report, a review or
a failing test. Run records are in `runs/`, and the run table in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at every corner, scan, gates, OCV and uncertainty in | sign-off: setup -1.25 ns at the slow corner (420 of 26,160 endpoints), met at typical and fast; hold -0.029 ns on 6 scan endpoints at the fast corner. Flow: -0.67 ns after placement (goal -0.42), -0.77 after the tree, -0.87 at global routing | R3 sign-off; P3, C3, G3 |
| Electrical | Liberty and SDC limits | 530 slew and 306 capacitance misses at the slow corner | R3 sign-off |
| Routing | no overflow, no router violation, signals on Metal2 to Metal5 | global routing 0 overflow; detailed routing 0 violations after 6 rounds; antenna check clean | G3, R3, sign-off `antenna` |
| Placement, macros, grid, corners, parasitics, power | sign-off | passed | R3 sign-off |
| Seal ring and fill | kit's seal ring, density rules | `6_sealed.gds` written (8.6 min); density rules passed on a placed test GDS, not yet on R3 | R3, `make gds-finish` |
| DRC, LVS, IR drop, current density | sign-off, `make current-density` | not finished at these figures | |
| Bank access | 5 edges for every bank | 5 by construction, asserted in every bench run; `make bank-latency` traces 5 on every bank (P2 database, ideal clocks) | bench, `make bank-latency` |
| Snapshot latency at the shortest window | 4,900 cycles (locked, four lanes) | 5,652 cycles at three lanes, against a 96-sample window of 7,373 cycles (open, `lock:` row) | bench `test=workload`, 6387f49 |
| Size | about 32,000 cells (estimate); size check 96,000 | 94,813 logic cells, 16,297 buffers and ties; size check passed | R3 sign-off |
| Utilization | 52% of the free core | 52.9% after placement; 58.2% on the routed database (own check fails, pending) | P3, R3, `make utilization` |
| Core and die at freeze | core height from 52% of the placed cells | core 2,990 x 1,798 um (5,376,020 um2), die 3,700 x 2,508 um (9,279,600 um2); R3 ran at 1,775 um, and `make outline` passes on it with its own settings | P3 |
| Bench | every run passes on the RTL | 12 of 12 runs, bit-exact against the model; a 13th run (`pause`) passes by hand | R3 sign-off `bench` |
| Equivalence and structure | final netlist against the synthesized one | passed | R3 sign-off |
| Crossings | every crossing has its scheme | 6 of 9 items; three entries named signals that are no crossings, corrected and not yet run again | R3 sign-off |
| Coverage | lines and branches | passed | R3 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | passed; survivors explained in `doc/verification.rst` | `signoff --only mutants`, 586ff23 |
| Early sign-off | SDC and exceptions | lock, sdc, constrained, exceptions passed | P3, `make early` |
| Floorplan and scan targets | pads, macros, halos, channels, chains, layers | passed, 12,726 flops on eight chains; bad case rejected | P3, `make check-floorplan` |
| Scan shift | every chain shifts | 8 chains, every bit at its `mo_data` pin after the chain's length; bad case rejected | R3 and P3, `make scan-shift` |
| No unknown output after reset | four-state simulation | every output known from the first core cycle after reset; bad case rejected | `make xcheck`, 6387f49 |

## Open items

Open, with the reason:

* Setup at the slow corner misses by 1.25 ns in sign-off (420 endpoints). The worst paths are the
  mixer's sine table read, where the table's own block was left with chains of small fanout buffers,
  the crossbar's bank select into the banks' write data, the lanes' 16x8 and the normalizer's 8x32
  partial products (each a whole product with its final adder in one cycle), and the motion port.
  The next changes are a register inside the table read, carry-save partial products, and a setup
  repair that works on every failing endpoint rather than on the worst one only. The freeze allows the
  RTL part on the strength of these reports.
* Hold misses by 29 ps on six scan paths at the fast corner, and 530 slew and 306 capacitance limits
  are broken, most on nets with the SRAM antenna diodes and on spi_miso's pad (10.25 pF against 10).
* The placement goal of -0.42 ns is missed by 0.25 ns (P3).
* DRC, LVS, drop analysis, `make bank-latency` and `make current-density` on the routed database had
  not finished at these figures. The crossings check has not run again since its entries were
  corrected.
* Utilization on the routed database is 58.2%, over the 54% band, since the trees, repair and diodes
  add 0.19 mm2 after placement. The frozen core height follows the placed area, as the specification
  asks.
* The lane placement guide is off: with it, the placer's region overflow stayed at 2.82.
* Timing-driven global placement is off, because OpenSTA stops on an assertion in
  `RequiredCmp::requiredsSave` inside the resizer's rebuffering (a fault of the tool).
* `.ci/run` took 3,343 s on the last measured submission. The bench and mutants now run beside the flow,
  which has not been timed yet. Synthesis and placement with repair alone take about 45 minutes, over
  the 20 minutes aimed at.
* The locked snapshot goal of 4,900 cycles assumes four lanes and a 64-sample window, and the sizing
  rule chose three lanes, so it stays open in `signoff/pending`. The design is about three times the
  estimate of 32,000 cells.
* The four-state check runs on the synthesized netlist, because Icarus stops on the sequencer's
  array of packed structures. The `pause` run is not among the sign-off's twelve runs.
* The package fit of the 38 south pads on a 64-lead QFN is an open item for the customer.

Closed: the specification and interface, the design review table (A1 to A10, B1 to B6, C1 to C9), the
bit-exact model with the access-plan check for LANES 3 to 6, the full RTL with its pipelining, RTL
freeze, the testbench, the size check, coverage and mutants, the own checks (scan shift, four-state
reset, utilization, outline, bank latency, current density), each seen to reject a bad case, and the
flow from RTL to a sealed, filled GDS.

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
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its bad case |
| `make model-test` | the model's pytest suite, with the bank access plan for LANES 3 to 6 |
| `make cases` | writes the bench cases from the model |
| `make place` | synthesis, floorplan, scan and placement in `build/ptx_top/` |
| `make gds` | clock tree, routing, the flow's GDS, then the seal ring and fill (`6_sealed.gds`) |
| `make signoff` | everything above, `signoff run signoff/ptx_top.toml`, then the own checks below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck` | scan shift through all eight chains; no unknown output after reset |
| `make utilization`, `make outline` | utilization as the specification defines it; die and core outline |
| `make bank-latency` | stages and slacks of every bank's access, written to `runs/bank_latency.rst` |
| `make current-density` | DC current density of every strap and via from the sign-off's drop analysis |

Each own check has a `-bad` target that passes only when the check rejects its bad case.
`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs changes.
