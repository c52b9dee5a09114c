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

The routed chip of run R3 as the flow streams it, before seal ring and fill (drawn by
`scripts/gds_picture.py`).

## Status

Not signed off. The full-size chip (three lanes, ten SRAMs, 57 pads, 123,451 standard cells at
placement) has been synthesized, placed, given its clock trees, routed without overflow or router
violation, repaired for antennas, and streamed with the kit's seal ring and fill (run R3,
`6_sealed.gds`). The sign-off of the routed chip ran in three groups side by side
(`build/signoff/phys`, `func`, `decks`), and the timing group again after the port budgets were
corrected (`timing2`). Every check has given its verdict except DRC, which was still running; LVS
of the sealed GDS passed. Setup at the slow corner misses by 1.25 ns, scan-in paths miss hold in shift mode
by up to 2.67 ns, and slew, capacitance and clock slew limits are broken, so the chip fails sign-off
as it stands (rows in `signoff/pending`). The sign-off's `top_layer` item counts the kit's pad pins on
TopMetal2 as nets above Metal5; it stays open as a `tool:` row, and `make signal-layers` stands in for
it (no signal or clock wire above Metal5).

Layout figures come from the flow inputs of commit 62dab17 (runs P3, C3, G3, R3), with a core 1,775 um
high. The checks that ran on the RTL name their commit in the table. Later commits change documents,
checks, sign-off entries and records only, apart from the frozen core height of 1,798 um, which the
next layout run takes.

RTL freeze is declared at commit 6387f49: later RTL changes need a reason from a report, a review or
a failing test. Run records are in `runs/`, and the run table in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at every corner, scan, gates, OCV and uncertainty in | sign-off: setup -1.25 ns at the slow corner (420 of 26,160 endpoints), met at typical and fast; hold -0.029 ns on 6 scan endpoints in func mode; in shift mode hold -2.67 ns on 23 scan inputs and mo_clk's output -0.20 ns. Flow: -0.67 ns after placement (goal -0.42), -0.77 after the tree, -0.87 at global routing | R3 sign-off (`timing2`); P3, C3, G3 |
| Constraints | port budgets, bounds on crossings, exceptions | sdc, constrained and exceptions passed with budgets from the pin edge | R3 sign-off (`timing2`) |
| Electrical | Liberty and SDC limits | 530 slew and 306 capacitance misses at the slow corner; clock slew 162 ps on 3 pins at typical | R3 sign-off |
| Routing | no overflow, no router violation, signals on Metal2 to Metal5 | global routing 0 overflow; detailed routing 0 violations after 6 rounds; antenna clean; sign-off `routing` 5 of 6 (`top_layer`, `tool:` row); `make signal-layers`: no signal wire above Metal5 | G3, R3 |
| Placement, macros, grid, corners, parasitics, power, IR drop | sign-off; drop at most 3% | passed; 139 mW, drop 1.78% (21.4 mV) | R3 sign-off |
| Current density | technology LEF's DC limits | passed, worst Metal1 rail at 0.86 of its limit | R3, `make current-density` |
| Seal ring and fill | kit's seal ring, density rules | `6_sealed.gds` written (8.6 min); density rules passed on a placed test GDS, not yet on R3 | R3, `make gds-finish` |
| LVS | sign-off | passed, 26 of 26 items | R3 sign-off (`decks`) |
| DRC | sign-off, density rules after fill | density: Metal2 23.9% of the die (minimum 35%) and 57 windows under 25% on Metal2 to Metal5; the extra rules finished without markers; the main rules still running at these figures | R3 sign-off (`decks`) |
| Bank access | 5 edges for every bank | 5 on every bank; SRAM read stage +0.85 to +1.16 ns from the early SRAM clock; the bank request stage misses by up to 0.86 ns on 5 banks (`runs/bank_latency.rst`) | R3, `make bank-latency` |
| Snapshot latency at the shortest window | 4,900 cycles (locked, four lanes) | 5,652 cycles at three lanes, against a 96-sample window of 7,373 cycles (open, `lock:` row) | bench `test=workload`, 6387f49 |
| Size | about 32,000 cells (estimate); size check 96,000 | 94,813 logic cells, 16,297 buffers and ties; size check passed | R3 sign-off |
| Utilization | 52% of the free core | 52.9% after placement; 58.2% on the routed database (own check fails, pending) | P3, R3, `make utilization` |
| Core and die at freeze | core height from 52% of the placed cells | core 2,990 x 1,798 um (5,376,020 um2), die 3,700 x 2,508 um (9,279,600 um2); R3 ran at 1,775 um, and `make outline` passes on it with its own settings | P3 |
| Bench | every run passes on the RTL | 12 of 12 runs, bit-exact against the model; a 13th run (`pause`) passes by hand | R3 sign-off `bench` |
| Equivalence, structure, RTL match | final netlist against the synthesized one and the RTL | passed | R3 sign-off |
| Crossings | every crossing has its scheme | passed after the entries were corrected | R3 sign-off (`cross`) |
| Gate simulation | bench on the synthesized and final netlists | passed | R3 sign-off |
| Coverage | lines and branches | passed | R3 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | passed; survivors explained in `doc/verification.rst` | R3 sign-off; 586ff23 |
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
* Hold misses by 29 ps on six scan paths at the fast corner, and in shift mode by up to 2.67 ns on
  the scan inputs, which the flow had timed from the mean clock arrival; the constraints now count
  every port budget from the pin edge, and the next layout run repairs against them. 530 slew and 306
  capacitance limits are broken, most on nets with the SRAM antenna diodes and on spi_miso's pad
  (10.25 pF against 10), and three clock pins have 162 ps of slew at typical.
* The bank request stage behind the crossbar's bank select misses setup by up to 0.86 ns.
* The sign-off's `top_layer` item fails on the kit's pad pins on TopMetal2 (`tool:` row);
  `make signal-layers` stands in.
* The placement goal of -0.42 ns is missed by 0.25 ns (P3).
* The fill leaves Metal2 at 23.9% of the die against a minimum of 35%, and 57 windows of 800 um on
  Metal2 to Metal5 under 25%: its smallest shapes rarely fit between the routed wires, so it needs a
  finer pass on the metal layers. The main DRC rules of the sealed GDS had not finished at these
  figures. The sign-off's `record` check
  compares only the timing and layout figures that `runs/signoff.csv` holds so far.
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
