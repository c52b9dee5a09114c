Run history
===========

This page keeps the account of how the design of record came about, the trials on the way and the
reasons behind the open and closed items. The run table is in ``README.rst`` beside it, and each run
that decided something has its own record there.

The design of release 1.0: run C19
----------------------------------

The design of record of release 1.0 is run C19 (``clean_19.rst``), ``make signoff`` from an empty
build folder at commit c0bc94d, release 1.0, with the lane guide off. Its flow is M10's unguided
flow with the calibrated RC and the lane select copies of run 17 (``clean_17.rst``), the ECO's clock
slew step of run 18 (``clean_18.rst``) and the shift-mode hold round that C18's one hold miss called
for. C19 read SIGNOFF OPEN, with only the ``top_layer`` item open under its ``tool:`` row. The
present commit's RTL is the mended one, whose run of record is C23 (next section). The sections
after it tell how the guided chip G13j and the unguided chip M10 came about before C19.

The mended RTL: trials T20 and T21, runs C22 and C23
----------------------------------------------------

After release 1.0, tests at the pins found six defects (the motion port under an engine reset, a
sample sent just before an engine reset, the running port's link timeout, a frame marker inside a
window's first frame, a WINDOW write between the ports' window starts, and an SPI transfer across the
release of ``rst_n``), and the timer was found to leave the preset and clear arcs untimed, so that
registers cleared by a CONTROL reset could change logic that runs on through it. The RTL was mended,
with a synchronous clear at every such boundary (``make reset-crossings``), and trial T20
(``trial_20.rst``) laid the mended RTL out with the committed flow. The sign-off's ``rtl`` check
failed on T20's netlist: synthesis had recoded the accumulator's port state one-hot and left four of
port 0's flip-flops unnamed, so the check paired neither port's state with the RTL, and over a
thousand registers that depend on it went unproved. The same check on floorplan databases found the
cause (T20's failed again, one with the state's code kept passed), and commit b1f87aa keeps the
two-bit code. Trial T21 (``trial_21.rst``) laid b1f87aa out from an empty build folder, and its figures
renewed ``signoff.csv``, and the sign-off's checks that read its GDS passed (DRC with no marker, LVS
26 of 26, drop). Run C22 (``clean_22.rst``), the clean ``make signoff`` of the mended RTL from an
empty build folder, repeated T21 to the byte in every database and in the GDS but for its date
stamps. Its sign-off read SIGNOFF OPEN on the ``tool:`` row alone, as C19's did, but its own checks,
views and pad list, which follow the sign-off in ``make signoff``, had not ended when it was recorded.
Run C23 (``clean_23.rst``) ran the same flow inputs from an empty build folder to the end of
``make signoff`` and gave the same lines, verdict and figures. Its views step failed: the mended RTL's
synchronizer on spi_cs_n brings a ``set_max_delay`` bound that the timing model cannot carry, and the
model check had judged each port's worst path alone. Commit cdc843c reports such bounds apart and
judges the other paths, and the views passed at that commit on C23's output. C23 is the run of
record of the present commit, and C19 below stays that of release 1.0.

How G13j was built
------------------

G13j is the guided chip, with the lane guide on (``PTX_LANE_GUIDE = 1``). It was built stage by
stage:

* G13 is ``make signoff`` from an empty build folder at commit 28cbb46 with the guide on, run to
  detailed routing. Its placement, tree and global routing equal run G13n's byte for byte, and
  detailed routing left 0 violations.
* G13f is the three ECO rounds of commit a895d34's ``flow/eco.tcl`` (with the guide on, setup is
  repaired by sizing and pin swaps only), followed by the sizing stage's two rounds (the second as
  G13f2).
* G13i and G13j are the move stage's two rounds (``flow/moving.tcl`` of commit 57ca843, at most 20
  cells a round), each on a fresh extraction, followed by the GDS, seal ring and fill.

Each stage after G13's routing ran through the ``*-rerun`` targets on the database that the stage
before had left. The flow inputs of each stage are those of commit 864ebda, and the move stage's
default of 20 cells was given in the environment then. The full sign-off ran on the trial line's
commit db196f2, whose flow inputs equal those of 864ebda but for comments
(``signoff run signoff/ptx_top.toml -j 10 --record``). ``make signoff`` from an empty build folder
has not been run in one go for the guided chip (about eight hours on 8 threads at the time).

Sign-off of G13j
----------------

The full sign-off of G13j read SIGNOFF OPEN. 26 checks passed, 5 had nothing to judge, and 3 were
open, each miss under its row in ``signoff/pending`` at the time:

* electrical, spi_miso's capacitance (a ``lock:`` row),
* goals, the snapshot goal (a ``lock:`` row),
* routing, the ``top_layer`` item (a ``tool:`` row).

Each ``lock:`` row was a locked limit that misstated the requirements, and no row was a miss of the
design against the requirements. The limits were corrected afterwards (commit 2821781), and the
rerun on G13j's database described under the open items below cleared both ``lock:`` rows.

Setup is met at every corner in both modes. The worst path is +0.065 ns at the slow corner in func
mode, on the normalizer's divider (``remainder_q[8]`` from ``n2_q[39]``), and shift mode keeps
+0.272 ns. Hold is met at +0.083 ns, and the clocks check passes. No slew or capacitance limit is
broken but spi_miso's pad at 10.25 pF, which is the 10 pF board load of the limits at the time plus
the pad's own pin. That is beyond every tri-state pad's tables in the PDK, and the requirements give
the 10 pF load to the motion port and triggers only. LVS passed (26 of 26, with 279,594 instances,
110,396 nets and 45 ports compared) and DRC passed (every rule deck, density and the extra rules
included, without a marker, in 7,813 s).

The own checks all pass on G13j: scan shift, four-state reset, utilization (53.9%, band 50 to 54%),
outline, bank latency, current density and signal layers. The run wrote its figures to
``signoff.csv`` (``--record``), and ``signoff_excerpt_g13j.rst`` holds its checks, the worst path of each
mode and corner, and its DRC, LVS and drop summaries. The run records behind it are
``guide_16.rst`` (G13j), ``route_4.rst``, ``eco_6.rst``, ``route_9.rst``, ``guide_11.rst``,
``guide_13.rst``, ``guide_14.rst`` and ``guide_15.rst``.

The unguided chip M10
---------------------

Run M10 is the unguided chip (``make signoff SIGNOFF_ARGS=--record`` at commit 8c26995, guide off).
It read SIGNOFF OPEN under the same three rows, with setup +0.020 ns, hold +0.081 ns and 7.60 m of
wire (``route_9.rst``, ``signoff_excerpt_m10.rst``). ``PTX_LANE_GUIDE=0`` gives its flow, whose
stages up to the sizing stage are unchanged since. With setup met, the move stage passes the
database on unchanged.

The guide settings of commit 28cbb46 and the ECO's guide-only changes (commits 7751ae2 and a895d34)
take effect only with the guide on. With the guide off, floorplan and placement gave M10's databases
byte for byte (run M11p, commit dd42945). Run R13 (``make signoff`` from an empty build folder at
commit 612dc89) gave M10's floorplan, placement, tree and detailed-routing databases byte for byte
and its first ECO round's log line for line.

RTL after freeze
----------------

RTL freeze was declared at commit 6387f49. The RTL was changed after it once (commit 7d993da), on
the paths that the sign-off's setup report of R3 named: the sine table read, the crossbar's bank
select, the lanes' and the normalizer's products and the CORDIC step. A second change, after G13j,
registers each wide select of the lanes once per group of columns (design review C11). No layout
has been built from it yet.

Further results
---------------

These figures come from G13j unless another run is named.

* Core clock. The flow read -0.355 ns after placement (goal -0.42) and -0.415 ns at global routing
  (G13n). The sign-off's setup slack went from -0.116 ns in G13f2 after the sizing stage to -0.014 ns
  in G13i after one move round and +0.065 ns in G13j. M10, unguided, read +0.020 ns. The motion
  port met in both modes.
* Routing. Global routing had 0 overflow, and detailed routing 0 violations and no antenna
  violation, also after each ECO, sizing and move round. G13j has 8.42 m of wire (M10 7.60 m).
  ``make signal-layers`` finds no signal wire above Metal5 on 109,212 routed nets.
* Placement, grid, antenna, corners, parasitics, macros and clocks passed in the sign-off, as did
  the sdc, constrained and exceptions checks.
* Utilization. G13j reads 53.9% on the routed database (band 50 to 54%). M10 read 53.5%, and P9's
  placement 49.5%.
* Core and die at freeze. The core is 2,990 x 1,798 um (5,376,020 um2) and the die 3,700 x 2,508 um
  (9,279,600 um2), from run P3. ``make outline`` passes on G13j.
* Bench. 12 of 12 runs pass, bit-exact against the model, each at its own cov_shift. A 13th run
  (``pause``) passed by hand and now rides on the ``minwindow`` run (commit f6bbb80).
* Size. 83,441 logic cells, where the first estimate was about 32,000. The size check passed.
* Equivalence, structure, crossings, coverage and gate-level simulation passed. Power was 141.6 mW
  on the workload at the typical corner, with glitch power left out (an estimate, M10 139 mW).
* Mutants passed (at least 85% of 30, and 70% of 20 in control). The survivors are explained in
  ``doc/verification.rst``.
* Early sign-off (sdc, constrained and exceptions) and the floorplan and scan targets (pads, macros,
  halos, channels, chains and layers) passed in a clean clone of commit 864ebda, and the bad cases
  were rejected.
* Lane guide. A band against the coefficient SRAM's halo, with global placement stopped at an
  overflow of 0.3, keeps every lane and 98.5% of the crossbar between the bank columns (G13n, and
  99.7% of the guided cells in the band in CI). It gave -0.355 ns placed and -0.415 ns after global
  routing, against -0.308 and -0.420 ns without the guide. The routed chip read -0.911 ns in the
  sign-off's extraction (run 9: -0.712 ns). Sizing-only ECO rounds, two sizing rounds and two move
  rounds took it to +0.065 ns (G13f, G13f2, G13i, G13j). Earlier forms of the guide cost 0.12 to
  0.42 ns placed (G11, G11b, G13a, G14a). ``make check-floorplan`` holds a guided placement to its
  band, and ``make check-guide-bad`` shows that it rejects a bad case.
* Scan shift. 8 chains with 12,981 flops shift every bit to their ``mo_data`` pin after the
  chain's length (``make scan-shift``).
* Reset. Every output is known from the first core cycle after reset in four-state simulation of
  the synthesized netlist (``make xcheck`` on G13j's work folder), and the bad case is rejected.
* CI. ``.ci/run`` took 1,011 s in a clean clone of commit 864ebda (guide on) with an empty HOME
  (``env -i``, keeping only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE), beside the 10-thread sign-off
  of G13j. It took 851 s for efa42fe beside an 8-thread run, and 756 s for bac3db1 on an otherwise
  idle machine. The floorplan and guide bad cases were rejected.

Open items, with the reason
---------------------------

* spi_miso's pad saw the 10 pF board load of the limits plus its own 0.25 pF, beyond the 10 pF where
  every tri-state pad's tables in the PDK end. The requirements give the 10 pF load to the motion
  port and triggers only. The limits now load spi_miso with 8 pF (commit 2821781), and on G13j's
  database with that load ``signoff --only parasitics,electrical,placement,bench,goals`` passes
  capacitance in every mode and corner (commit b3df30c), so the row was removed.
* The snapshot goal of 4,900 cycles assumed four lanes and a 64-sample window, and the sizing rule
  chose three lanes. The goal is now 7,372 cycles for the 96-sample window (commit 2821781), and the
  same rerun passes it at 5,689 cycles, so that row was removed too. The design is over twice the
  first estimate of 32,000 cells.
* The sign-off's ``top_layer`` item fails on the PDK's pad pins on TopMetal2 (a ``tool:`` row). It
  was tried again on E6, E8 and E9c, with signoff 1.6d on E9c and M10, on M10 with
  ``--only routing`` at commits b3a5864 (393 s), 1a55840 (394 s), 5ce5a39 (411 s) and 57ca843
  (368 s), and in G13j's full sign-off, each time with the same 41 nets. ``make signal-layers``
  stands in.
* The guided chip G13j was built stage by stage with the ``*-rerun`` targets, so ``make signoff``
  from an empty build folder has not been run in one go for it.
* The move stage's own view drifts from the extraction as it goes. The sum of its shortfalls read
  -5.49 ns at G13j's first baseline, where the extraction read -0.135 ns, so the cells that it
  chooses rest on a view that is not the sign-off's, and a round's outcome shows only in the next
  extraction (``flow/moving.tcl``, runs G13g and G13j). It costs 1 to 2 hours a round.
* The guided chip has 10.7% more wire than M10 (G13i against M10), and its ECO repairs setup by
  sizing only. A band form that keeps the centre's Metal4 use near the unguided chip's was not found
  (design review C14, ``scripts/route_usage.py``). A trial option that also keeps each bank pair's
  registers in its channel (``PTX_BANK_GUIDE``, G12) moved the worst placed path off the banks
  (-0.36 ns) at 41% more wire and TNS -6.4 ns. Without the lane guide it diverged in global
  placement (G12b).
* In M10 the lanes' longest path kept only 0.020 ns of setup slack, and in G13j the path from the
  ``cova_low`` select kept 0.080 ns, because a single select register reached every column through a
  buffer tree (design review C11). The RTL now has a copy of each wide select per group of columns,
  but no layout has been built from it.
* Timing-driven global placement is off, because OpenSTA stops on an assertion in
  ``RequiredCmp::requiredsSave`` inside the resizer's rebuffering (a fault of the tool).
* The four-state check runs on the synthesized netlist, because Icarus stops on the sequencer's
  array of packed structures.
* The package fit of the 38 south pads on a 64-lead QFN is open with the customer. On the assumed
  package, 8 of them find no lead with a centred die, and 2 with the die placed 1.546 mm north of the
  paddle's centre, where 20 wires are beyond the assumed limits (``doc/pad_list.rst``, G13j). The die
  position, the down-bonds and the old pinout's lead numbers are open as well.

Closed
------

In G13j, the lane guide (lanes and crossbar held in a central band by placement guides) was closed
on a chip signed off to M10's level, by the ECO's sizing-only setup repair with the guide on, the
sizing stage and two rounds of a move stage (design review C14). The utilization check, which had
stopped on a changed argument since commit dd42945 before reading any database, was fixed in
810570b and found when it ran on G13j.

In M10, the last setup miss (-0.062 ns in E9c) was closed by a sizing stage on the sign-off's own
extraction (``make size``, two rounds, six cells resized, design review C10). ``make`` now
reproduces the database of record, because the committed ECO stage gives E9c byte for byte and the
sizing stage E9f.

In run 9, every slew and capacitance miss of the ECO's own nets was closed (a stronger driver for
any net still over its limit after repair_design, and repaired nets estimated at 1.35 times the
platform's wire RC), as were utilization (tie cells shared), the repair-buffer chains of the setup
repair, the sign-off record (``signoff.csv``), DRC of the final GDS, and the whole flow rebuilt by
``make`` from an empty build folder up to the routed database.

In the ECO rounds E6 to E8, these were closed: the clock slew of two lane registers (moved off an
upper tree net onto leaf buffers), mo_clk's shift-mode budget (its divider flop at drive 2 with a
buffer to the pad), the slew of tied SRAM inputs (ties at their pins, without diodes), the fill's
grid, the bond pads' exit length and the TopMetal fill spacing.

Also closed are the specification and interface, the design review table (A1 to A10, B1 to B6, C1
to C12 and C14, while C13, a fault of the router, is open), the bit-exact model with the access-plan
check for LANES 3 to 6, the full RTL with its pipelining, RTL freeze, the testbench, the size check,
coverage and mutants, the own checks (scan shift, four-state reset, utilization, outline, bank
latency, current density, signal layers), each seen to reject a bad case, and the flow from RTL to a
sealed, filled GDS with ECO rounds on the routed database.

Pictures
--------

``img/ptx_top_place_g13n.png`` is the placement of run G13n, which the guided chip G13j shares
(G13's placement equals it byte for byte). The banks stand in facing pairs in the west and east
columns around empty 150 um channels, the accumulator SRAM south and the coefficient SRAM north in
the centre, and the lanes and crossbar (orange) in the guide's band between the bank columns,
against the coefficient SRAM.

``img/ptx_top_route.png`` is the routed chip of run G13j as the flow streams it, before seal ring
and fill, drawn by ``scripts/gds_picture.py``. M10's is ``img/ptx_top_route_m10.png``.
