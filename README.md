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

The routed chip of run E7 as the flow streams it, before seal ring and fill (drawn by
`scripts/gds_picture.py`); E8 differs from it in 101 rerouted nets.

## Status

Not signed off. The full-size chip (three lanes, ten SRAMs, 57 pads, 83,441 logic cells) has been
synthesized, placed, given its clock trees, routed without overflow or router violation, repaired on
the sign-off's own extraction in ECO rounds, and streamed with the kit's seal ring and fill. The
latest sign-off is of run E8, three ECO rounds (E6, E7, E8) on the routed database of run 4: setup is
met at every corner (+0.007 ns at the slow corner; -0.42 ns in E4), hold in both modes at every
corner, and the clocks (slew, skew, latency). Open there: 4 slew and 15 capacitance misses at the slow
corner on nets that the ECO's repairs made, spi_miso's pad at 10.25 pF (the locked 10 pF board load
plus the pad's own pin, beyond every tri-state pad's tables; the requirements give that load to the
motion port and triggers only, so this is a `lock:` row), the sign-off's `top_layer` item (`tool:`
row; `make signal-layers` stands in), and the routed utilization of 54.7% against a band of 50 to 54%.
Each miss is a row in `signoff/pending`. E8's sign-off run leaves DRC out, since its decks take three
and a half hours and did not fit in memory beside other runs. On E6's sealed GDS, which has the same
fill and bond pads, every rule deck of the sign-off's DRC ended without a marker (12,484 s); that DRC
failed only its cell comparison, on E6's bond pads, which E6 had moved in the GDS alone and which E7
and E8 move in the database.

Layout figures come from run 4 up to detailed routing (flow inputs of commit 3c54a67,
`runs/route_4.rst`), then from the ECO rounds E6 (`flow/eco.tcl` of commit cf42838), E7 and E8
(commit fb710ae) and the GDS finish of commit fb710ae (`runs/eco_6.rst`). Sign-off figures come from
`signoff run` on E8 (`build/signoff/e8`) and, where named, on E7 and E6.

RTL freeze was declared at commit 6387f49. The RTL was changed after it once (commit 7d993da), on the
paths that the sign-off's setup report of R3 named: the sine table read, the crossbar's bank select,
the lanes' and the normalizer's products and the CORDIC step. Run records are in `runs/`, and the run
table in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at every corner, scan, gates, OCV and uncertainty in | sign-off: setup met, +0.007 ns at the slow corner (-0.058 ns in E7, -0.42 ns in E4), met at typical and fast; hold met in both modes at every corner; the motion port met in both modes. Flow: -0.31 ns after placement (goal -0.42), -0.22 after the tree, -0.48 at global routing | E8 sign-off; P4, C4, G4 |
| Constraints | port budgets, bounds on crossings, exceptions | sdc, constrained and exceptions passed | E8 sign-off |
| Electrical | Liberty and SDC limits | 4 slew and 16 capacitance misses at the slow corner (81 and 38 in E4, 530 and 306 in R3), one of them spi_miso's pad (`lock:` row); fanout met; clock slew met (206 ps on 2 pins at typical in E4) | E8 sign-off |
| Routing | no overflow, no router violation, signals on Metal2 to Metal5 | global routing 0 overflow; detailed routing 0 violations, antenna clean, also after each ECO round; `make signal-layers`: no signal wire above Metal5 | G4, R4, E6 to E8 |
| Placement, grid, antenna, corners, parasitics, macros, clocks | sign-off | passed | E8 sign-off |
| Utilization | 52% of the free core | 49.5% after placement; 54.7% on the routed database (band 50 to 54%, own check fails, pending) | P4, E8, `make utilization` |
| LVS | sign-off | passed, 26 of 26 items, on E8's sealed GDS (E6 failed the cell comparison on its GDS-only bond pad move) | E8 sign-off |
| Bank access | 5 edges for every bank | 5 on every bank, no negative slack at the slow and fast corners (-0.86 ns in R3); hand-off note `runs/bank_latency.rst` (generated on E8) | E8, `make bank-latency` |
| Current density | technology LEF's DC limits | passed, every strap and via within its limit | E8, `make current-density` |
| Core and die at freeze | core height from 52% of the placed cells | core 2,990 x 1,798 um (5,376,020 um2), die 3,700 x 2,508 um (9,279,600 um2); `make outline` passes | P3, E4 |
| Fill and DRC | kit's density rules, no DRC marker | E6 (same fill and bond pads as E8): every rule deck without a marker, density included (E4 had 21,780 fill shapes off grid, 698 Pad.fR and 5 TM1Fil.c markers); the cell comparison failed on E6's bond pads (moved in the GDS alone, fixed in E7); E8's own sign-off left DRC out | E6 sign-off (`build/signoff/e6/drc`) |
| Bench | every run passes on the RTL | 12 of 12 runs, bit-exact against the model, each at its own cov_shift; a 13th run (`pause`) passes by hand | E8 sign-off `bench` |
| Snapshot latency at the shortest window | 4,900 cycles (locked, four lanes) | 5,689 cycles at three lanes, against a 96-sample window of 7,373 cycles (open, `lock:` row) | bench `test=workload`, 7d993da |
| Size | about 32,000 cells (estimate); size check 96,000 | 83,441 logic cells; size check passed | E8 sign-off |
| Equivalence, structure, crossings, coverage | sign-off | passed | E8 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 and 16 of 20; survivors explained in `doc/verification.rst` | RTL 7d993da, bench c5fdede |
| Early sign-off | SDC and exceptions | lock, sdc, constrained, exceptions passed | CI run of commit 0f829b5 |
| Floorplan and scan targets | pads, macros, halos, channels, chains, layers | passed; bad case rejected | CI run of commit 0f829b5 |
| Scan shift | every chain shifts | 8 chains, 12,981 flops, every bit at its `mo_data` pin after the chain's length; bad case rejected | E8, `make scan-shift` |
| No unknown output after reset | four-state simulation | every output known from the first core cycle after reset; bad case rejected | E8 netlist, `make xcheck` |
| CI | `.ci/run` with an empty HOME, about 20 minutes | passed in 1,295 s (the CI run of the last landing), 1,251 s at four threads in a clean clone of commit 0f829b5 | commit 15d97ce, 0f829b5 |

## Open items

Open, with the reason:

* 4 slew and 15 capacitance misses at the slow corner remain on nets that the ECO's repairs made: the
  repairs see a placement estimate for those nets, and the router lays some of them longer. A further
  round's repair, on the extracted parasitics, left the 4 slew misses (E8).
* spi_miso's pad sees the locked 10 pF board load plus its own 0.25 pF, beyond the 10 pF where every
  tri-state pad's tables of the kit end. The requirements give the 10 pF load to the motion port and
  triggers only; the locks hold every output to it (`lock:` row).
* DRC of E8's sealed GDS was not run; on E6's GDS every rule deck ended without a marker. LVS of E8
  passed.
* `runs/signoff.csv` still holds R3's figures, so the sign-off's `record` check fails; a complete
  run with `--record` on the final database rewrites it.
* Utilization on the routed database is 54.7%, over the 54% band.
* The sign-off's `top_layer` item fails on the kit's pad pins on TopMetal2 (`tool:` row, tried again
  on E6 and E8 with the same result); `make signal-layers` stands in.
* The lane placement guide is off: with it, the placer's region overflow stayed at 2.82.
* Timing-driven global placement is off, because OpenSTA stops on an assertion in
  `RequiredCmp::requiredsSave` inside the resizer's rebuffering (a fault of the tool).
* The locked snapshot goal of 4,900 cycles assumes four lanes and a 64-sample window, and the sizing
  rule chose three lanes, so it stays open in `signoff/pending`. The design is over twice the estimate
  of 32,000 cells.
* The four-state check runs on the synthesized netlist, because Icarus stops on the sequencer's
  array of packed structures. The `pause` run is not among the sign-off's twelve runs.
* The package fit of the 38 south pads on a 64-lead QFN is an open item for the customer.

Closed in the ECO rounds E6 to E8: setup, hold, the clock slew of two lane registers (moved off an upper
tree net onto leaf buffers), mo_clk's shift-mode budget (its divider flop at drive 2 with a buffer to
the pad), the slew of tied SRAM inputs (ties at their pins, without diodes), the fill's grid, the bond
pads' exit length and the TopMetal fill spacing.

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
| `make gds` | clock tree with shift-mode hold repair, routing, two ECO rounds, each on the sign-off's extraction of the database as it stands (`make eco`, `scripts/eco_rounds.sh`, `ECO_ROUNDS`), the flow's GDS, then the seal ring and fill (`6_sealed.gds`) |
| `make eco-rerun WORK=build/x`, `make gds-rerun WORK=build/x` | the ECO rounds, or the GDS and its finish, on a work folder's routed database as it stands, whatever the stamps of the stages before |
| `make signoff` | everything above, `signoff run signoff/ptx_top.toml` (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), then the own checks below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make xcheck` | scan shift through all eight chains; no unknown output after reset |
| `make utilization`, `make outline` | utilization as the specification defines it; die and core outline |
| `make bank-latency` | stages and slacks of every bank's access, written to `runs/bank_latency.rst` |
| `make current-density` | DC current density of every strap and via from the sign-off's drop analysis |

Each own check has a `-bad` target that passes only when the check rejects its bad case.
`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs changes.
