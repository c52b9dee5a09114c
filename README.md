# Seriema-PTX

Seriema-PTX is a pilot-tone motion extractor for 32-coil MR receive arrays. Two 8-bit
source-synchronous sample ports bring in 16-bit I/Q for 32 coils, a time-shared mixer brings the
pilot tone to DC, and integrate-and-dump accumulators close a snapshot every 96 to 4,096 samples.
Three multiply-accumulate lanes filter every coil into a cardiac and a respiratory band, update one
covariance matrix per band and take one power-iteration step towards each principal eigenvector. The
projections leave as 8-byte motion samples on a 60 MHz port, with a cardiac trigger and a
respiratory gate, and a mode-0 SPI slave configures the part. The chip is one flat level, `ptx_top`,
in IHP SG13G2 at 120 MHz, with ten SRAMs and 57 pads.

The chip is **not signed off**. Run C17, one `make signoff` from an empty build folder at commit
4e03514 with every setting committed, took 4 h 59 min on 12 threads and read SIGNOFF FAIL on
`clocks` alone: 25 register clock pins of port B's FIFO entries read up to 175 ps of clock slew at
the typical corner, against 150 ps. Everything else passed or is open under the `top_layer` row
(`tool:`): setup +0.203 ns, hold +0.012 ns, LVS, DRC with 0 markers, the goals and every own check,
and the hand-off views were built and read back (`runs/clean_17.rst`, `runs/signoff_excerpt.rst`).
The ECO rounds now buffer such clock pins (commit 6d11ca6), which met the slew in a replay of C17's
last two rounds (setup +0.199 ns, hold +0.007 ns); a clean run with it has not been made yet.
`signoff/pending` holds the `top_layer` row and C17's two clock slew rows. The table below gives G13j
(SIGNOFF OPEN under rows that the corrected limits have since cleared); C17's figures are in
`runs/signoff.csv`.

![C17, sealed and filled](runs/img/ptx_top_sealed.png)

The picture shows the sealed, filled GDS of run C17 (`6_sealed.gds`, commit 4e03514), drawn with
`scripts/gds_picture.py --finish --width 800`. The seal ring is red at the die edge and the density
fill is grey. Metal5 is blue, the TopMetal1 straps are gold, the TopMetal2 straps and bond pads
green, and the SRAMs and I/O cells are outlined in black. The eight banks stand in the west and east
columns, with the coefficient SRAM north and the accumulator SRAM south in the centre, and the lanes
lie north of the bank columns, where the unguided placer puts them.

## Targets and results

Unless a row says otherwise, every figure comes from run G13j at commit db196f2, a trial-line commit
whose flow inputs equal those of commit 864ebda but for comments. The sign-off's checks and
worst paths are in `runs/signoff_excerpt_g13j.rst`. The
slow corner is slow_1p08V_125C and the fast corner fast_1p32V_m40C.

| Requirement | Target | Measured | Run and commit |
|---|---|---|---|
| Core clock, setup | 120 MHz (8.333 ns), slack of at least 0 at the slow corner in func and shift mode, OCV and uncertainty included | +0.065 ns in func (`remainder_q[8]` from `n2_q[39]` in the normalizer), +0.272 ns in shift | G13j, db196f2 |
| Hold | at least 0 at the fast corner | +0.083 ns in func and shift | G13j, db196f2 |
| Clock uncertainty | 0.25 ns for setup, 0.05 ns for hold, every clock | applied, sign-off's sdc check passes in both modes at every corner | G13j, db196f2 |
| Sample ports (`sa_*`, `sb_*`) | input delay 1.0 to 4.5 ns to the forwarded clock at the pin | applied, every path met within the slacks above, capture register skew 0.28 ns (sa_clk) and 0.26 ns (sb_clk) against 0.5 ns | G13j, db196f2 |
| Motion port and triggers (`mo_*`) | output delay -1.0 to 7.5 ns to mo_clk at the pin, into 10 pF | worst output setup +2.53 ns (`mo_data[3]`) and hold +2.20 ns (`mo_cardiac_trig`), slow corner | G13j, db196f2 |
| SPI (`spi_*`) | input and output delay 0 to 10 ns, spi_miso into 8 pF | paths met within the slacks above, and spi_miso's capacitance passes in every mode and corner with 8 pF (G13j's full run had 10 pF and read 10.25 pF there) | G13j's database, rerun recorded in commit b3df30c |
| Bank access | 5 cycles for every bank | 5 on all eight banks, worst stage slack +0.200 ns setup and +0.098 ns hold (`runs/bank_latency.rst`) | G13j, db196f2, `make bank-latency` |
| Utilization | 52% of the free core at RTL freeze, own check band 50 to 54% | 53.9% on the routed database | G13j, db196f2, `make utilization` |
| Signal layers | Metal1 to Metal5 | router's wire on Metal2 to Metal5 only, and `make signal-layers` passes on 109,212 routed nets. The sign-off's `top_layer` item fails on 41 pad nets, whose pad pins lie on TopMetal2 (`tool:` row) | G13j, db196f2 |
| Static IR drop | at most 3% per rail | 0.161% on VSS (1.93 mV), 0.140% on VDD (1.68 mV), estimate | G13j, db196f2 |
| DC current density | technology LEF's DC limits | every strap and via within its limit, worst Metal1 rail at 0.18 of it | G13j, db196f2, `make current-density` |
| DRC | no marker | 0 markers, 863 rules and density (7,813 s) | G13j, db196f2 |
| LVS | clean | 26 of 26 items, 279,594 instances, 110,396 nets and 45 ports compared | G13j, db196f2 |
| Snapshot budget | at most 7,372 cycles at the shortest window (96 samples) | 5,689 cycles (bench `test=workload`); 5,793 with the current RTL's three-cycle normalizer steps (C17's bench) | G13j, db196f2, goal passed in the rerun of b3df30c |
| Die area | at most 9,279,600 um2 | 3,700 x 2,508 um, 9,279,600 um2 | G13j, db196f2, goal passed in the rerun of b3df30c |
| Cells | 144,000 (limits since commit 2821781) | 83,442 logic cells, buffers and ties aside, and G13j's size check passed against the limit of its time (at most 96,000) | G13j, db196f2 |
| Power | none set (80 to 120 mW estimated in the specification) | 141.6 mW on the workload at the typical corner, glitch power left out, estimate | G13j, db196f2 |

The drop and power figures rest on SRAM models with a typical corner only, so both are estimates.

## Closed and open

Closed on G13j: timing at every corner in both modes, LVS, DRC with fill and seal ring, drop and
current density, the bench, coverage and mutants, and the own checks (scan shift, four-state reset,
utilization, outline, bank latency, current density, signal layers). Closed since: the flow's
estimate before routing against the sign-off's extraction (calibrated RC, `runs/rc_calibration.rst`),
the `pause` scenario among the sign-off's twelve bench runs, coverage in CI, the hand-off views
(`make views`), the pad list (`doc/pad_list.rst`), the integration notes (`doc/integration.rst`) and
the clock tree figures (`runs/clock_tree.rst`).

Open:

* The `top_layer` item of the sign-off (a fault of the tool, with `make signal-layers` standing in).
* A clean `make signoff` that passes: C17 (lane select copies, three-cycle normalizer steps,
  calibrated RC, guide off) failed clock-pin slew at the typical corner on 25 pins (175 ps against
  150), now buffered by the ECO rounds (replay T17c); the next clean run includes that step.
* The ECO rounds' wire factor for the nets that their repairs make (1.35) was set for the
  platform's RC and has not been checked against the calibrated RC.
* The package fit of the 38 south pads on a 64-lead QFN, which is with the customer
  (`doc/pad_list.rst`).
* Smaller items of the flow and tools, such as timing-driven global placement (off for a fault of
  OpenSTA) and the four-state check, which runs on the synthesized netlist because Icarus stops on
  the RTL.

The stage-by-stage account of G13j, the unguided chip M10, the trials and the reasons behind every
open and closed item are in [runs/history.rst](runs/history.rst). The run table is
[runs/README.rst](runs/README.rst).

## Release

Release 1.0 will be the commit whose clean `make signoff` gives the figures of this table. It is not
tagged yet.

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
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, `signoff run --early` on it, and the floorplan check with its bad cases |
| `make model-test` | the model's pytest suite, with the bank access plan for LANES 3 to 6 |
| `make place` | synthesis, floorplan, scan and placement in `build/ptx_top/` |
| `make gds` | clock tree, routing, three ECO rounds, a hold round in shift mode and two sizing rounds on the sign-off's extraction, the GDS, then seal ring and fill (`6_sealed.gds`) |
| `make signoff` | `make gds`, `signoff run signoff/ptx_top.toml --record` (writes `runs/signoff.csv`), the own checks and `make views` |
| `make early` | `signoff run --early` on the placed database |
| `make views` | hand-off views in `build/views` (GDS, netlist, LEF, SDC per mode, SPEF and Liberty per corner), each read back |
| `make pad-list` | pads, die position, leads of the 64-lead QFN and bond wires, written to `doc/pad_list.rst` |
| `make clock-tree` | insertion delay and skew of every clock at the slow and fast corners (`runs/clock_tree.rst`) |
| `make signal-layers` | fails on any signal wire above Metal5 |
| `make scan-shift`, `make xcheck`, `make utilization`, `make outline`, `make bank-latency`, `make current-density` | the other own checks |
| `make eco-rerun`, `make size-rerun`, `make gds-rerun` | a stage on a work folder's database as it stands (`WORK=build/x`) |
| `make move`, `make place PTX_LANE_GUIDE=1` | G13j's move rounds and lane guide, now trials outside the default flow |

Each own check has a `-bad` target that passes only when the check rejects its bad case.
