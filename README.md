# Seriema-PTX

Seriema-PTX is a pilot-tone motion extractor for 32-coil MR receive arrays. Two 8-bit
source-synchronous sample ports bring in 16-bit I/Q for 32 coils, a time-shared mixer brings the
pilot tone to DC, and integrate-and-dump accumulators close a snapshot every 96 to 4,096 samples.
Three multiply-accumulate lanes filter every coil into a cardiac and a respiratory band, update one
covariance matrix per band and take one power-iteration step towards each principal eigenvector. The
projections leave as 8-byte motion samples on a 60 MHz port, with a cardiac trigger and a
respiratory gate, and a mode-0 SPI slave configures the part. The chip is one flat level, `ptx_top`,
in IHP SG13G2 at 120 MHz, with ten SRAMs and 57 pads.

The chip of the present commit is run C23: `make gds` and then `make signoff`, whose flow stages
found their inputs unchanged, from an empty build folder at commit bc45ef7 in a fresh clone with
every setting committed, on 12 threads, to the end of `make signoff` in 4 h 7 min
(`runs/clean_23.rst`). Its sign-off read **SIGNOFF OPEN**: 29 checks passed, and one item is open,
the `top_layer` item of `routing` under the one row of `signoff/pending`, whose reason starts with
`tool:`. The sign-off counts the 41 pad nets as wire above Metal5 because the kit's I/O cells and
bond pads have their pins on TopMetal2; the router's own signal wire lies on Metal2 to Metal5 only,
and `make signal-layers`, which stands in for the item, passed on 109,629 routed nets. Since only
SIGNOFF PASS counts, the chip is not signed off. Every own check passed. The hand-off views' model
check failed within that `make signoff` on spi_cs_n's setup, a bound that the model cannot carry;
commit cdc843c reports such bounds apart, and at that commit `make views` passed on C23's sign-off
output. The table below gives C23's figures (`runs/signoff_excerpt.rst`), which equal those of run
C22 (`runs/clean_22.rst`), the same flow inputs at commit 6175774.

Release 1.0 is commit c0bc94d, tagged `v1.0`, whose run C19 read SIGNOFF OPEN on the same `tool:`
row (`runs/clean_19.rst`). The present RTL differs from it: the commits after 4e9d047, up to
6d5ba60, mend six defects found at the pins (the motion port under an engine reset, a sample whose
last byte was sent just before an engine reset, the link timeout of the running port, a frame
marker inside a window's first frame, a WINDOW write between the two ports' window starts, an SPI
transfer across the release of `rst_n`), clear on the clock every register whose output reaches
logic that runs on through a CONTROL reset (`make reset-crossings`), and bound the FIFO pointer
crossings into sa_clk and sb_clk by the shorter period. Each defect has a bench test that fails on
4e9d047 and passes now (`doc/verification.rst`). Trial T20 laid out commit 6d5ba60, but the
sign-off's `rtl` check failed on its netlist, because synthesis recoded the accumulator's port state
one-hot and left four of its flip-flops unnamed (`runs/trial_20.rst`). Commit b1f87aa keeps that
state's two-bit code in synthesis, trial T21 laid it out from an empty build folder and renewed
`runs/signoff.csv` (`runs/trial_21.rst`), C22, whose flow inputs are b1f87aa's, repeated T21 to
the byte, and C23 repeated C22's lines and figures.

![C22, sealed and filled](runs/img/ptx_top_sealed_c22.png)

The picture shows the sealed, filled GDS of run C22 (`6_sealed.gds`, commit 6175774, the mended RTL),
drawn with `scripts/gds_picture.py --finish --width 800`, which draws the same picture, byte for byte,
from C23's; release 1.0's, from run C19, is
`runs/img/ptx_top_sealed.png`. The seal ring is red at the die edge and the density
fill is grey. Metal5 is blue, the TopMetal1 straps are gold, the TopMetal2 straps and bond pads
green, and the SRAMs and I/O cells are outlined in black. The eight banks stand in the west and east
columns, with the coefficient SRAM north and the accumulator SRAM south in the centre, and the lanes
lie north of the bank columns, where the unguided placer puts them.

## Targets and results

Unless a row says otherwise, every figure comes from run C23, `make signoff` from an empty build
folder at commit bc45ef7 (`runs/clean_23.rst`, `runs/signoff.csv`, whose figures C23's record check
compared). The sign-off's checks and worst paths are in `runs/signoff_excerpt.rst`. The slow corner is
slow_1p08V_125C and the fast corner fast_1p32V_m40C.

| Requirement | Target | Measured | Run and commit |
|---|---|---|---|
| Core clock, setup | 120 MHz (8.333 ns), slack of at least 0 at the slow corner in func and shift mode, OCV and uncertainty included | +0.093 ns in func (`gen_lane[2].u_lane/comb[54]` from `comb_pair[1]`), +0.189 ns in shift (`mo_clk` output) | C23, bc45ef7 |
| Hold | at least 0 at the fast corner | +0.071 ns in func and in shift (`gen_lane[2].u_lane/filt_pair[4]` into the scan input of `comb[52]`) | C23, bc45ef7 |
| Clock uncertainty | 0.25 ns for setup, 0.05 ns for hold, every clock | applied, sign-off's sdc check passes in both modes at every corner | C23, bc45ef7 |
| Clock-pin slew | at most 150 ps at the typical corner | 124 ps, 0 of 13,128 pins over | C23, bc45ef7 |
| Sample ports (`sa_*`, `sb_*`) | input delay 1.0 to 4.5 ns to the forwarded clock at the pin | applied, every path met in func mode, capture register skew 0.25 ns (sa_clk) and 0.29 ns (sb_clk) against 0.5 ns at the slow corner | C23, bc45ef7 |
| Motion port and triggers (`mo_*`) | output delay -1.0 to 7.5 ns to mo_clk at the pin, into 10 pF | worst output setup +3.50 ns (`mo_data[7]`, slow corner) and hold +2.30 ns (`mo_resp_gate`, fast corner) | C23, bc45ef7 |
| SPI (`spi_*`) | input and output delay 0 to 10 ns, spi_miso into 8 pF | paths met within the slacks above, capacitance passes in every mode and corner | C23, bc45ef7 |
| Bank access | 5 cycles for every bank | 5 on all eight banks, no negative stage slack (`runs/bank_latency.rst`) | C23, bc45ef7, `make bank-latency` |
| Utilization | 52% of the free core at RTL freeze, own check band 50 to 54% | 53.7% on the routed database | C23, bc45ef7, `make utilization` |
| Signal layers | Metal1 to Metal5 | router's wire on Metal2 to Metal5 only, and `make signal-layers` passes on 109,629 routed nets. The sign-off's `top_layer` item fails on 41 pad nets, whose pad pins lie on TopMetal2 (`tool:` row) | C23, bc45ef7 |
| Static IR drop | at most 3% per rail | 0.146% (1.76 mV) on VSS, 0.136% (1.63 mV) on VDD, estimate | C23, bc45ef7 |
| DC current density | technology LEF's DC limits | every strap and via within its limit | C23, bc45ef7, `make current-density` |
| DRC | no marker | 0 markers (5,171 s) | C23, bc45ef7 |
| LVS | clean | 26 of 26 items | C23, bc45ef7 |
| Snapshot budget | at most 7,372 cycles at the shortest window (96 samples) | 5,793 cycles (bench `test=workload`) | C23, bc45ef7 |
| Die area | at most 9,279,600 um2 | 3,700 x 2,508 um, 9,279,600 um2 | C23, bc45ef7 |
| Cells | at most 144,000 | 84,398 logic cells, buffers and ties aside (98,068 after synthesis) | C23, bc45ef7 |
| Power | none set (80 to 120 mW estimated in the specification) | 139.9 mW on the workload at the typical corner, glitch power left out, estimate | C23, bc45ef7 |

The drop and power figures rest on SRAM models with a typical corner only, so both are estimates.
Release 1.0's figures (run C19, commit c0bc94d) are in `runs/clean_19.rst` and
`runs/signoff_excerpt_c19.rst`.

Trial T21 (`runs/trial_21.rst`) and run C22 (`runs/clean_22.rst`) are the same layout: T21 built with
`make gds` and checked in three separate sign-off runs, C22 with `make signoff`, whose sign-off
ended but whose own checks, views and pad list had not when it was recorded.

## Closed and open

Closed in C23, on the mended RTL: setup at every corner in both modes, hold in both modes, clock-pin
slew, LVS, DRC with fill and seal ring, drop and current density, the bench (18 items), coverage and
mutants, the RTL match, equivalence and gate-level simulation, the goals, the record check against
`runs/signoff.csv`, the own checks within `make signoff` (scan shift, four-state reset, utilization,
outline, bank latency, current density, signal layers, clock tree, reset crossings), the hand-off
views with their read-backs and bad cases (`make views` and `make views-check-bad` at commit
cdc843c on C23's sign-off output: the models within 0.1 ps of the full design on 53 port checks at
each corner), the pad list (`doc/pad_list.rst`) and the integration notes (`doc/integration.rst`).

Closed since release 1.0, on the RTL: the six defects above, each with a bench test that fails on
4e9d047 and passes now; the reset-domain crossings (`make reset-crossings`: 351 unsafe on 4e9d047,
none now, 13 accepted with their reason at the SPI shifter); the crossing bound of the FIFO read
pointers (8.333 ns); the sign-off's RTL match, with the accumulator's port state kept two-bit in
synthesis; and the record check, which `make signoff` judges against the committed
`runs/signoff.csv` (`make record` renews it). Closed before: the flow's estimate before routing
against the sign-off's extraction (calibrated RC, `runs/rc_calibration.rst`), the `pause` scenario
among the sign-off's bench runs and coverage in CI.

Open:

* The `top_layer` item of the sign-off's `routing` check, a fault of the tool (`tool:` row in
  `signoff/pending`): it fails on the 41 pad nets whose pins the kit puts on TopMetal2, and so the
  verdict is SIGNOFF OPEN and the chip is not signed off. `make signal-layers` stands in and passes
  (no signal wire above Metal5 on 109,629 routed nets, C23). Tried again with signoff 1.6d on T21's
  GDS, in C22 and in C23: the same 41 pad nets.
* `make signoff` at commit bc45ef7 (C23) returned 2, because its views step failed on the model
  check's spi_cs_n setup; the check was mended at cdc843c and the views passed there on C23's output,
  but no `make signoff` has run from an empty build folder at cdc843c or later. The commits after
  bc45ef7 change the views check, the pad list's header wrap and records, no flow input.
* A clean `make signoff` took 4 h 7 min in C23 and more than 7 h 40 min in C22 on a slower machine,
  whose time exceeds the 5 h 30 min that the Makefile's comment allows.
* The new bench tests have known limits (a constant offset in LAST_CYCLES after an engine reset goes
  unseen, the bench cuts only port A's frames and stops only port B's clock, at one lead), listed in
  `doc/verification.rst`, and the reset crossing check covers the RTL in functional mode only.
* The ECO rounds' wire factor (1.35) covers the wire capacitance of the nets that their repairs make
  (`make eco-wire` on C19), but not their resistance (1.66 times the estimate at the median over
  300 um) nor the clock nets of the slew step (2.1 times); each round's extraction corrects them for
  the next (`runs/eco_wire.rst`). In T21, C22 and C23 the first ECO round again built chains of
  single-drive repair buffers (the second round started at -1.470 ns), which the third round
  removed.
* The package fit of the 38 south pads on a 64-lead QFN, which is with the customer
  (`doc/pad_list.rst`).
* Smaller items of the flow and tools, such as timing-driven global placement (off for a fault of
  OpenSTA) and the four-state check, which runs on the synthesized netlist because Icarus stops on
  the RTL.

## Release

Release 1.0 is commit c0bc94d, tagged `v1.0`: its clean `make signoff` (run C19) gave the figures of
`runs/clean_19.rst`, with the verdict SIGNOFF OPEN on the `tool:` row alone, so release 1.0 is not a
signed-off chip. The README at that commit still gives C18's figures, since the run came after it.
The commits after 4e9d047 change the RTL, the SDC and `make signoff` (no `--record`), so the present
commit is not release 1.0 and has no release of its own yet.

## Tools

* `signoff`, the project's sign-off, which judges every check that it makes. Only its SIGNOFF PASS
  counts as signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`) and OpenROAD
* Yosys with `read_slang`
* Verilator
* Icarus Verilog
* KLayout with its Python module (`$PYTHON_EXE`)
* Python 3 with numpy and pytest
* The IHP SG13G2 PDK in `$PDK_ROOT`

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, which installs the Python packages and runs `make -j2 ci` |
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, `signoff run --early` on it, the floorplan check with its bad cases, the ECO wire check's bad case, and the reset crossing check with its bad case |
| `make model-test` | the model's pytest suite, with the bank access plan for LANES 3 to 6 |
| `make place` | synthesis, floorplan, scan and placement in `build/ptx_top/` |
| `make gds` | clock tree, routing, three ECO rounds, a hold round in shift mode and two sizing rounds on the sign-off's extraction, the GDS, then seal ring and fill (`6_sealed.gds`) |
| `make signoff` | `make gds`, `signoff run signoff/ptx_top.toml` (its record check compares with the committed `runs/signoff.csv`), the own checks and `make views` |
| `make record` | renews `runs/signoff.csv` from the checks that give the main figures, after a change that moves them; the file is then committed |
| `make early` | `signoff run --early` on the placed database |
| `make views` | hand-off views in `build/views` (GDS, netlist, LEF, SDC per mode, SPEF and Liberty per corner), each read back |
| `make pad-list` | pads, die position, leads of the 64-lead QFN and bond wires, written to `doc/pad_list.rst` |
| `make clock-tree` | insertion delay and skew of every clock at the slow and fast corners (`runs/clock_tree.rst`) |
| `make signal-layers` | fails on any signal wire above Metal5 |
| `make eco-wire` | the ECO rounds' wire factor against the sign-off's extraction of the nets that the ECO stage made or changed (`runs/eco_wire.rst`) |
| `make reset-crossings` | reset-domain crossings on the RTL: registers cleared by one reset whose outputs reach, untimed, logic that runs on through it (`doc/verification.rst`) |
| `make scan-shift`, `make xcheck`, `make utilization`, `make outline`, `make bank-latency`, `make current-density` | the other own checks |
| `make eco-rerun`, `make size-rerun`, `make gds-rerun` | a stage on a work folder's database as it stands (`WORK=build/x`) |
| `make move`, `make place PTX_LANE_GUIDE=1` | G13j's move rounds and lane guide, trials outside the default flow, CI and `make signoff`; they last ran at commit db196f2 (run G13j), and the present layout does not use them |

Each own check has a `-bad` target that passes only when the check rejects its bad case.
