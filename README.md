# Seriema-PTX

Seriema-PTX is a pilot-tone motion extractor for 32-coil MR receive arrays. Two 8-bit source-synchronous
sample ports bring in 32 coils of 16-bit I/Q. A time-shared mixer brings the pilot tone to DC,
integrate-and-dump accumulators close a snapshot every 96 to 4,096 samples, and three
multiply-accumulate lanes filter every coil into a cardiac and a respiratory band, update one covariance
matrix per band and take one power-iteration step towards each principal eigenvector. The projections
leave as 8-byte motion samples on a 60 MHz port, with a cardiac trigger and a respiratory gate. A mode-0
SPI slave configures the part.

The chip is one flat level, `ptx_top`, in IHP SG13G2 at 120 MHz, with ten SRAMs and 57 pads.

![Placed chip](runs/img/ptx_top_place_g13n.png)

The picture is the placement of run G13n, which the guided chip G13j shares (G13's placement equals it
byte for byte): banks in facing pairs in the west and east columns around empty 150 um channels, the
accumulator SRAM south and the coefficient SRAM north in the center, and the lanes and crossbar
(orange) in the guide's band between the bank columns, against the coefficient SRAM.

![Routed chip](runs/img/ptx_top_route.png)

The routed chip of run G13j as the flow streams it, before seal ring and fill (drawn by
`scripts/gds_picture.py`; M10's is `runs/img/ptx_top_route_m10.png`).

## Status

Not signed off: the full sign-off of run G13j (`signoff run signoff/ptx_top.toml -j 10 --record` on
the trial line's commit db196f2, whose flow inputs equal those of this line's commit 864ebda but for
comments) reads SIGNOFF OPEN: 26 checks passed, 5 had nothing to judge, and 3 are open, each miss under
its row in `signoff/pending`: electrical (spi_miso's capacitance, `lock:`), goals (the snapshot
goal, `lock:`) and routing (the `top_layer` item, `tool:`). Each `lock:` row is a locked limit that misstates the requirements;
no row is a miss of the design against the requirements.

G13j is the guided chip, the lane guide on (`PTX_LANE_GUIDE = 1`), built stage by stage:

* G13: `make signoff` from an empty build folder at commit 28cbb46 with the guide on, to detailed
  routing (its placement, tree and global routing equal run G13n's byte for byte; 0 violations).
* G13f: the three ECO rounds of commit a895d34's `flow/eco.tcl` (with the guide on, setup repair by
  sizing and pin swaps only), then the sizing stage's two rounds (the second as G13f2).
* G13i and G13j: the move stage's two rounds (`flow/moving.tcl` of commit 57ca843, at most 20 cells a
  round), each on a fresh extraction, then the GDS, seal ring and fill.

Each stage after G13's routing ran through the `*-rerun` targets on the database that the stage
before had left; the flow inputs of each stage are those of commit 864ebda (the move stage's
default of 20 cells was given in the environment then). `make signoff` from an empty build folder at
this line's commit has not been run in one go (about eight hours on 8 threads).

Setup is met at every corner in both modes (+0.065 ns at the slow corner in func mode, on the
normalizer's divider, `remainder_q[8]` from `n2_q[39]`; +0.272 ns in shift mode), hold too
(+0.083 ns), the clocks pass, and no slew or capacitance limit is broken but spi_miso's pad at
10.25 pF (the locked 10 pF board load plus the pad's own pin, beyond every tri-state pad's tables of
the kit; the requirements give that load to the motion port and triggers only). LVS passed (26 of 26;
279,594 instances, 110,396 nets, 45 ports) and DRC passed (every rule deck, density and the extra
rules included, without a marker; 7,813 s). The own checks all pass on G13j: scan shift, four-state
reset, utilization (53.9%, band 50 to 54%), outline, bank latency, current density and signal
layers. The run wrote its figures to `runs/signoff.csv` (`--record`); `runs/signoff_excerpt.rst`
holds its checks, the worst path of each mode and corner, and its DRC, LVS and drop summaries.

Run M10, the unguided chip (`make signoff SIGNOFF_ARGS=--record` at commit 8c26995, guide off),
read SIGNOFF OPEN under the same three rows, with setup +0.020 ns, hold +0.081 ns and 7.60 m of wire
(`runs/route_9.rst`, `runs/signoff_excerpt_m10.rst`); `PTX_LANE_GUIDE=0` gives its flow, whose
stages up to the sizing stage are unchanged since (with setup met, the move stage passes the
database on unchanged). The guide settings of commit 28cbb46 and the ECO's guide-only changes
(commits 7751ae2 and a895d34) take effect only with the guide on. With the guide off, floorplan and
placement gave M10's databases byte for byte (run M11p, commit dd42945), and run R13 (`make signoff`
from an empty build folder at commit 612dc89) gave M10's floorplan, placement, tree and
detailed-routing databases byte for byte and its first ECO round's log line for line.

Figures below come from run G13j (`runs/guide_16.rst`, `runs/signoff_excerpt.rst`) unless a row names
another run (`runs/route_4.rst`, `runs/eco_6.rst`, `runs/route_9.rst`, `runs/guide_11.rst`,
`runs/guide_13.rst`, `runs/guide_14.rst`, `runs/guide_15.rst`).

RTL freeze was declared at commit 6387f49. The RTL was changed after it once (commit 7d993da), on the
paths that the sign-off's setup report of R3 named: the sine table read, the crossbar's bank select,
the lanes' and the normalizer's products and the CORDIC step. A second change, after G13j, registers
each wide select of the lanes once per group of columns (design review C11). Run records are in
`runs/`, and the run table in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at every corner, scan, gates, OCV and uncertainty in | sign-off: setup met at every corner in both modes, +0.065 ns at the slow corner in func mode (-0.014 in G13i after one move round, -0.116 in G13f2 after the sizing stage; M10 unguided +0.020), +0.272 ns in shift mode; hold met in both modes at every corner (+0.083 ns); the motion port met in both modes. Flow: -0.355 ns after placement (goal -0.42), -0.415 at global routing | G13j sign-off; G13n |
| Constraints | port budgets, bounds on crossings, exceptions | sdc, constrained and exceptions passed | G13j sign-off |
| Electrical | Liberty and SDC limits | no slew miss; no capacitance miss but spi_miso's pad (`lock:` row); fanout and clock slew met | G13j sign-off |
| Routing | no overflow, no router violation, signals on Metal2 to Metal5 | global routing 0 overflow; detailed routing 0 violations and no antenna violation, also after each ECO, sizing and move round; 8.42 m of wire (M10 7.60 m); `make signal-layers`: no signal wire above Metal5 (109,212 routed nets) | G13, G13j |
| Placement, grid, antenna, corners, parasitics, macros, clocks | sign-off | passed | G13j sign-off |
| Utilization | 52% of the free core | 53.9% on the routed database (band 50 to 54%; M10 53.5%, 49.5% after P9's placement) | G13j, `make utilization` |
| LVS | sign-off | passed, 26 of 26 items (279,594 instances, 110,396 nets, 45 ports compared) | G13j sign-off |
| Fill and DRC | kit's density rules, no DRC marker | passed: every rule deck without a marker, density and the extra rules included (7,813 s) | G13j sign-off |
| Bank access | 5 edges for every bank | 5 on every bank, no negative slack at the slow and fast corners (-0.86 ns in R3); hand-off note `runs/bank_latency.rst` (generated on G13j) | G13j, `make bank-latency` |
| Current density | technology LEF's DC limits | passed, every strap and via within its limit (worst: Metal1 rails at 0.18 of theirs); static drop 0.16% (1.93 mV, limit 3%) | G13j, `make current-density`, sign-off `ir` |
| Core and die at freeze | core height from 52% of the placed cells | core 2,990 x 1,798 um (5,376,020 um2), die 3,700 x 2,508 um (9,279,600 um2); `make outline` passes | P3, G13j |
| Bench | every run passes on the RTL | 12 of 12 runs, bit-exact against the model, each at its own cov_shift; a 13th run (`pause`) passes by hand | G13j sign-off `bench` |
| Snapshot latency at the shortest window | 4,900 cycles (locked, four lanes) | 5,689 cycles at three lanes, against a 96-sample window of 7,373 cycles (open, `lock:` row) | bench `test=workload`, 7d993da |
| Size | about 32,000 cells (estimate); size check 96,000 | 83,441 logic cells; size check passed | G13j sign-off |
| Equivalence, structure, crossings, coverage, gate-level simulation, power, drop | sign-off | passed; power 141.6 mW on the workload at the typical corner, glitch power left out (estimate; M10 139 mW) | G13j sign-off |
| Mutants | 85% of 30, 70% of 20 in control | passed; survivors explained in `doc/verification.rst` | G13j sign-off |
| Early sign-off | SDC and exceptions | sdc, constrained, exceptions passed | clean clone of commit 864ebda |
| Floorplan and scan targets | pads, macros, halos, channels, chains, layers | passed; bad cases rejected | clean clone of commit 864ebda |
| Lane guide | lanes and crossbar kept central by placement guides | on: a band against the coefficient SRAM's halo, global placement with it stopped at an overflow of 0.3, keeps every lane and 98.5% of the crossbar between the bank columns (G13n; 99.7% of the guided cells in the band in CI); -0.355 ns placed and -0.415 ns after global routing (no guide: -0.308, -0.420); the routed chip read -0.911 ns in the sign-off's extraction (run 9: -0.712); sizing-only ECO rounds, two sizing rounds and two move rounds took it to +0.065 ns (G13f, G13f2, G13i, G13j); earlier forms cost 0.12 to 0.42 ns placed (G11, G11b, G13a, G14a); `make check-floorplan` holds a guided placement to its band, bad case rejected (`make check-guide-bad`) | G13j sign-off; G13n, G13, G13f, G13f2, G13i, G11, G11b, G13a, G14a |
| Scan shift | every chain shifts | 8 chains, 12,981 flops, every bit at its `mo_data` pin after the chain's length | G13j, `make scan-shift` |
| No unknown output after reset | four-state simulation | every output known from the first core cycle after reset; bad case rejected | synthesized netlist, `make xcheck` (on G13j's work folder) |
| CI | `.ci/run` with an empty HOME, about 20 minutes | 1,011 s in a clean clone of commit 864ebda (guide on) with an empty HOME (`env -i`, only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE kept), beside the 10-thread sign-off of G13j (851 s for efa42fe beside an 8-thread run; 756 s for bac3db1 on an otherwise idle machine); floorplan and guide bad cases rejected | clean clone, 864ebda |

## Open items

Open, with the reason:

* spi_miso's pad sees the locked 10 pF board load plus its own 0.25 pF, beyond the 10 pF where every
  tri-state pad's tables of the kit end. The requirements give the 10 pF load to the motion port and
  triggers only; the locks hold every output to it (`lock:` row).
* The sign-off's `top_layer` item fails on the kit's pad pins on TopMetal2 (`tool:` row, tried again
  on E6, E8, E9c and, with signoff 1.6d, on E9c and M10, and on M10 with `--only routing` at commits
  b3a5864 (393 s), 1a55840 (394 s), 5ce5a39 (411 s) and 57ca843 (368 s), and in G13j's full sign-off, each time with the same 41 nets); `make signal-layers` stands
  in.
* The guided chip G13j was built stage by stage with the `*-rerun` targets (run G13 from an empty
  build folder to detailed routing, then the ECO, sizing, move and GDS stages one by one); `make
  signoff` from an empty build folder at this line's commit has not been run in one go.
* The move stage's own view drifts from the extraction as it goes (the sum of its shortfalls read
  -5.49 ns at G13j's first baseline where the extraction read -0.135 ns), so the cells that it
  chooses rest on a view that is not the sign-off's, and a round's outcome shows only in the next
  extraction (`flow/moving.tcl`, runs G13g and G13j). It costs 1 to 2 hours a round.
* The guided chip has 10.7% more wire than M10 (G13i against M10), and its ECO repairs setup by sizing
  only; a band form that keeps the centre's Metal4 use near the unguided chip's was not found
  (design review C14, `scripts/route_usage.py`). A trial option that also keeps each bank pair's
  registers in its channel (`PTX_BANK_GUIDE`, G12) moved the worst placed path off the banks
  (-0.36 ns) at 41% more wire and TNS -6.4 ns; without the lane guide it diverged in global
  placement (G12b).
* In M10 the lanes' longest path kept only 0.020 ns of setup slack, and in G13j the path from the
  `cova_low` select kept 0.080 ns, because a single select register reached every column through a
  buffer tree (design review C11). The RTL now has a copy of each wide select per group of columns,
  but no layout has been built from it, so the figures above are still G13j's.
* Timing-driven global placement is off, because OpenSTA stops on an assertion in
  `RequiredCmp::requiredsSave` inside the resizer's rebuffering (a fault of the tool).
* The locked snapshot goal of 4,900 cycles assumes four lanes and a 64-sample window, and the sizing
  rule chose three lanes, so it stays open in `signoff/pending`. The design is over twice the estimate
  of 32,000 cells.
* The four-state check runs on the synthesized netlist, because Icarus stops on the sequencer's
  array of packed structures. The `pause` run is not among the sign-off's twelve runs.
* The package fit of the 38 south pads on a 64-lead QFN is an open item for the customer: on the
  assumed package, 8 of them find no lead with a centred die, and 2 with the die placed 1.546 mm
  north of the paddle's centre, where 20 wires are beyond the assumed limits (`doc/pad_list.rst`,
  G13j). The die position, the down-bonds and the old pinout's lead numbers are open as well.

Closed in G13j: the lane guide (lanes and crossbar held in a central band by placement guides) on a
signed-off chip, by the ECO's sizing-only setup repair with the guide on, the sizing stage and two
rounds of a move stage (design review C14); the utilization check, which had stopped on a changed
argument since commit dd42945 before reading any database (fixed in 810570b, found when it ran on
G13j).

Closed in M10: the last setup miss (-0.062 ns in E9c), by a sizing stage on the sign-off's own
extraction (`make size`, two rounds, six cells resized; design review C10), and `make` reproducing
the database of record: the committed ECO stage now gives E9c byte for byte, and the sizing stage
E9f.

Closed in run 9: every slew and capacitance miss of the ECO's own nets (a stronger driver for any net
still over its limit after repair_design, and repaired nets estimated at 1.35 times the platform's
wire RC), utilization (tie cells shared), the repair-buffer chains of the setup repair, the sign-off
record (`runs/signoff.csv`, now written by M10's run), DRC of the final GDS, and the whole flow rebuilt by `make` from an empty
build folder up to the routed database.

Closed in the ECO rounds E6 to E8: the clock slew of two lane registers (moved off an upper tree net
onto leaf buffers), mo_clk's shift-mode budget (its divider flop at drive 2 with a buffer to the pad),
the slew of tied SRAM inputs (ties at their pins, without diodes), the fill's grid, the bond pads' exit
length and the TopMetal fill spacing.

Closed: the specification and interface, the design review table (A1 to A10, B1 to B6, C1 to C12, C14; C13, a fault of the router, is open), the
bit-exact model with the access-plan check for LANES 3 to 6, the full RTL with its pipelining, RTL
freeze, the testbench, the size check, coverage and mutants, the own checks (scan shift, four-state
reset, utilization, outline, bank latency, current density, signal layers), each seen to reject a bad
case, and the flow from RTL to a sealed, filled GDS with ECO rounds on the routed database.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes, pad list (reStructuredText) |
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
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement (no timing repair), `signoff run --early` on the placed database, and the floorplan check with its bad cases (`check-floorplan-bad`, `check-guide-bad`) |
| `make model-test` | the model's pytest suite, with the bank access plan for LANES 3 to 6 |
| `make cases` | writes the bench cases from the model |
| `make place` | synthesis, floorplan, scan and placement in `build/ptx_top/` |
| `make gds` | clock tree with shift-mode hold repair, routing, three ECO rounds, each on the sign-off's extraction of the database as it stands (`make eco`, `scripts/eco_rounds.sh`, `ECO_ROUNDS`), two sizing rounds, each on a fresh extraction (`make size`, `scripts/eco_size.sh`, `SIZE_ROUNDS`), two move rounds (`make move`, below), the flow's GDS, then the seal ring and fill (`6_sealed.gds`) |
| `make eco-rerun WORK=build/x`, `make size-rerun WORK=build/x`, `make move-rerun WORK=build/x`, `make gds-rerun WORK=build/x` | the ECO rounds, the sizing rounds, the move rounds, or the GDS and its finish, on a work folder's database as it stands, whatever the stamps of the stages before |
| `make move` | after the sizing stage, two rounds (`MOVE_ROUNDS`) that, only on a setup miss in a fresh extraction, move at most `PTX_MOVE_CELLS` cells (default 20) on the failing paths nearer their neighbours and route their nets again (`scripts/eco_move.sh`, `flow/eco_move.tcl`, `flow/moving.tcl`; runs G13i, G13j) |
| `make signoff` | everything above, `signoff run signoff/ptx_top.toml` (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), then the own checks below |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and a guided placement to the guide's band |
| `make place PTX_LANE_GUIDE=0` | placement without the lane guide (M10's flow) |
| `make scan-shift`, `make xcheck` | scan shift through all eight chains; no unknown output after reset |
| `make utilization`, `make outline` | utilization as the specification defines it; die and core outline |
| `make bank-latency` | stages and slacks of every bank's access, written to `runs/bank_latency.rst` |
| `make current-density` | DC current density of every strap and via from the sign-off's drop analysis |
| `make clock-tree` | insertion delay and skew of every clock at the slow and fast corners, with the SRAM clock pins apart and the worst launch and capture skew on core_clk's register paths (`runs/clock_tree.rst`) |
| `make pad-list` | pads, proposed die position, leads of the 64-lead QFN and bond wires, written to `doc/pad_list.rst`; fails on crossing wires or leads out of order |

Each own check has a `-bad` target that passes only when the check rejects its bad case.
`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs changes.
