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

The picture is the placement of run P1 (commit 05e185a): banks in facing pairs in the west and east
columns, the accumulator SRAM south and the coefficient SRAM north in the center, lanes in orange.

## Status

Not signed off. The RTL, the bit-exact model and the testbench are complete, and the chip has been
taken through placement. Clock tree, routing, GDS and the full `signoff` run have not been done yet.

Figures come from commit f163b4b unless the run column says otherwise (run records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns), slow corner | placed WNS -4.47 ns, TNS -3,612 ns after setup repair (goal at placement: -0.42 ns) | P2 |
| Bank access | 5 cycles for every bank | 5 cycles by construction; the crossbar asserts the fifth edge in every bench run | bench |
| Snapshot latency at the shortest window | 4,900 cycles (locked, four lanes) | 5,606 cycles at three lanes, against a 96-sample window of 7,373 cycles | bench `test=workload` |
| Size | about 32,000 cells (estimate); size check 96,000 | 91,859 logic cells, 16,417 buffers and ties | S1, `signoff --only size` |
| Utilization | 52% of the free core | 54.1% after detailed placement | P2 |
| Core and die | core height set at RTL freeze | core 2,989 x 1,637 um, die 3,700 x 2,350 um (trial, before freeze) | P1, P2 |
| Bench | every run passes on the RTL | 12 of 12 runs, bit-exact against the model | `signoff --only lock,design,bench` |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` |
| Early sign-off | SDC and exceptions | `signoff --early` on the placed database: lock, sdc, constrained, exceptions passed | P2 |
| Floorplan and scan targets | pads, macros, halos, chains, layers | `scripts/check_floorplan.py` passed; fails on `tests/cases/floorplan_bad` as intended | P2 |
| Setup and hold at every corner, IR drop, DRC, LVS | signoff | not run | |


## Open items

Open, with the reason:

* Placed timing misses the goal. The worst paths are the lanes' single-cycle 32x16 multipliers
  (`p0`, `p1`), the lanes' result and accumulate adders, the normalizer's 16x32 multiplier and its
  square-root and divide steps. They need a second pipeline stage in the multipliers, with the
  sequencer's lane controls moved to match.
* The size check passes only with ABC's speed script, which maps those multipliers slower: the same
  path missed by 1.01 ns in P1 and by 4.47 ns in P2. The multipliers' second stage should settle both.
* `.ci/run` takes about an hour (mutants and the flow through placement), over the 20 minutes aimed at.
* The design is about three times the estimate of 32,000 cells. A lane takes about 16,000 cells and
  the normalizer about 22,000, so the sizing rule chose three lanes and the shortest window is 96
  samples. The locked snapshot goal of 4,900 cycles assumes four lanes and a 64-sample window, so it
  stays open in `signoff/pending`.
* The core is 1,637 um high, not the trial 1,100 um, because of that size. The height is not frozen.
* The lane placement guide is off: with it, the placer's region overflow stayed at 2.82 for 1,310
  iterations.
* Timing-driven global placement is off, because OpenSTA stops on an assertion in
  `RequiredCmp::requiredsSave` inside the resizer's rebuffering (a fault of the tool).
* The reset of the falling-edge mo_clk divider has half a cycle of recovery time.
* Not run yet: the clock tree, routing, GDS with seal ring and fill, the full `signoff run` in both
  modes at every corner, the scan shift and four-state simulations, the bank latency note, the current
  density check and the pad list for the package. The package fit of the 38 south pads on a 64-lead
  QFN is an open item for the customer.

Closed: the specification and interface, the design review table, the bit-exact model with the
access-plan check for LANES 3 to 6, the full RTL, the testbench, the size check, coverage and mutants.


## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, verification plan, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/ptx_sine_rom.sv` is generated by `scripts/gen_sine_rom.py` |
| `model/` | bit-exact reference model, bank access-plan check, bench case generator, model tests |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench cases written by `model/gen_cases.py`, and the floorplan check's bad case |
| `flow/` | constraints and the physical flow (OpenROAD-flow-scripts with the team's hooks) |
| `scripts/` | the project's own checks and utilities |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records and pictures |

## Tools

The project needs these tools on the machine: `signoff` (the project's sign-off, which judges every
check that it makes), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, Python 3 with numpy and pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs the Python packages and runs `make ci` |
| `make ci` | model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its bad case |
| `make model-test` | the model's pytest suite, with the bank access plan for LANES 3 to 6 |
| `make cases` | writes the bench cases from the model |
| `make place` | synthesis, floorplan, scan and placement in `build/ptx_top/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` may be a link to a folder elsewhere. A stage is redone when the content of its inputs changes.
