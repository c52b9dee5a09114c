Run T21: the mended RTL with the port state's code kept
=======================================================

Run T21 is ``make gds`` from an empty build folder at commit b1f87aa, in a fresh clone with only
``PATH``, ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment,
on 12 threads: the chain that ``make signoff`` runs before its checks. The sign-off's figure checks
with ``--record``, its gate-level simulation, equivalence and RTL match, and the own checks then ran
on the result. Its flow inputs differ from run T20's (``trial_20.rst``) in one line of RTL: the
accumulator's port state carries ``fsm_encoding = "none"``, so that synthesis keeps its two-bit code
and every register its RTL name. Synthesis gave 13,128 flip-flops and 98,084 cells, against T20's
13,136 and 98,305.

Stage times
-----------

From ``stage_times.txt`` (wall time, 12 threads). A CI run (``.ci/run`` on a clone of commit b1f87aa
with an empty HOME, ``nice``, which passed in 2,063 s) ran beside synthesis and placement, which
took twice T20's time for it.

===========  ========  ========  ===========================================================
Stage        Start     Seconds   Notes
===========  ========  ========  ===========================================================
synth        23:53:48  259
floorplan    23:58:07  33
place        23:58:40  2,108     the CI run beside it
cts          00:33:48  355
route        00:39:43  5,365     global routing with repair to 00:54, detailed routing and
                                 the antenna repair's reroute to 01:45, then fill and report
eco          02:09:08  7,666     func rounds to 02:51, 03:24 and 03:42, the shift-mode round
                                 to 04:08, then the flow's report
size         04:16:54  2,308     two rounds, one cell resized in each
gds          04:55:22  558       the flow's GDS, seal ring and fill
===========  ========  ========  ===========================================================

Estimate against extraction
---------------------------

The flow's own view after each stage (slow corner, the last line of its repair), and the ECO rounds'
``worst slack`` lines after each round's edits, on the sign-off's extraction of the database that the
round starts from. The ECO rounds time ``scan_en`` free, and the shift-mode round reads the SDC in
shift mode.

====================================  ==========  =========  =================================================
View                                  WNS (ns)    TNS (ns)   Worst endpoint
====================================  ==========  =========  =================================================
placement repair (estimate)           -0.405      -33.3      ``gen_lane[2].u_lane/part_hh[0][23]``
tree and its repair (estimate)        -0.409      -11.9      ``gen_lane[2].u_lane/product[0][87]``
global routing and repair (GR est.)   -0.393      -35.5      ``gen_lane[1].u_lane/cov_round``
ECO round 1, after its edits          +0.005      0          hold +0.046 ns
ECO round 1, its own view at end      -0.062      -0.1       ``gen_lane[2].u_lane/product[0][73]``, 124 buffers
round 2, after round 1 (extraction)   -1.470      -2.243     a chain of 31 repair buffers into
                                                             ``gen_lane[1].u_lane/part_hl[0][31]``
ECO round 2, its own view at end      -0.738      -15.4      ``gen_lane[1].u_lane/part_hl[0][47]``
round 3, after removing 12 chains     +0.042      --         307 repair buffers removed; repaired to +0.218
shift-mode round (extraction)         +0.188      --         shift mode; hold +0.027 ns, 17 endpoints under
                                                             the margin
sizing round 1 (extraction, func)     -0.0148     --         ``gen_lane[2].u_lane/comb[54]``, one buffer resized
sizing round 2 (extraction, func)     +0.0781     --         one more buffer resized; its view +0.0956
====================================  ==========  =========  =================================================

Placement, the tree and global routing read 0.2 to 0.8 ns better than T20's. The first ECO round's
setup repair, from +0.005 ns, built chains of single-drive buffers whose real wire made the second
round start at -1.470 ns; the third round's chain removal (``FLW-0956``) took them out, as it did in
C19.

The flow from an empty folder to the sealed, filled GDS took 5 h 10 min 52 s (23:53:48 to 05:04:40
UTC), of which placement ran beside the CI run.

Sign-off checks
---------------

``signoff run signoff/ptx_top.toml -j 8 --record --only lock,bench,size,structure,crossings,placement,
routing,antenna,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,
record`` on T21's final database (04:53 to 05:04 UTC, started before the GDS stage ended, so the
checks that read the GDS, ``design``, ``macros`` and ``grid``, were left out):

::

  PASS  slack        39 of 39 items passed, 296 s
  PASS  clocks       28 of 28 items passed, 502 s
  PASS  power        6 of 6 items passed, 508 s
  OPEN  routing      5 of 6 items passed, 662 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL ptx_top (not signed off): 17 passed; open: routing; not applicable: record; not run:
  design, coverage, mutants, gatesim, equiv, rtl, frozen, macros, grid, ir, drc, lvs, rebuilt, levels,
  faults

Setup +0.0928 ns (func, slow corner, ``gen_lane[2].u_lane/comb_pair[1]`` to ``comb[54]``, the
endpoint that both sizing rounds worked on), shift mode's worst output setup +0.189 ns (``mo_clk``),
hold +0.0705 ns at the fast corner in both modes (``gen_lane[2].u_lane/filt_pair[4]`` into the scan
input of ``comb[52]``), clock-pin slew 124 ps at the typical corner (0 of 13,128 pins over 150), the
motion port's output setup +3.50 ns, 84,398 logic cells (98,068 after synthesis), 7.60 m of wire and
139.9 mW on the workload at the typical corner (an estimate, typical-only SRAM models). ``routing`` is
open on its ``top_layer`` item alone, the 41 pad nets of the ``tool:`` row. The setup slack is 0.11 ns
below T20's: the ECO left ``comb[54]`` 0.015 ns short and the sizing rounds took it to +0.093 ns.

The figures went to ``signoff.csv`` (``--record``): setup 0.092792 ns, hold 0.070527 ns, 139.885 mW,
7.59733 m of wire, 31 exceptions over 12,506 endpoints.

A second run, ``signoff run signoff/ptx_top.toml -j 3 --only rtl,equiv,gatesim --out
build/signoff/t21b`` (04:53 UTC on), gave:

::

  PASS  equiv        6 of 6 items passed, 115 s
  PASS  rtl          7 of 7 items passed, 780 s
        note: not a full proof: 5 of 42106 compare points rest on 20000 random cycles
        (u_motion_tx.buffer[0], u_motion_tx.buffer[1], u_motion_tx.buffer[2] and 2 more)
  PASS  gatesim      24 of 24 items passed, 819 s

The RTL match that failed on T20 passes on T21's final netlist, with the port state paired by name.

Own checks on T21, after the GDS stage (05:04 UTC on): scan shift (8 chains, 13,128 flops, every bit
at its mo_data pin), the four-state reset check (xcheck), utilization (53.7%), outline, signal layers
(109,629 routed nets, none above Metal5), reset crossings, bank latency (8 banks of 5 edges, no
negative stage slack, on the sign-off's SPEF) and the clock tree (slow and fast corners) passed. The
bank latency note that the check writes was not kept, since ``bank_latency.rst`` stays the design of
record's.

Checks that read the GDS
------------------------

A third run on T21's sealed GDS and final database, ``signoff run signoff/ptx_top.toml -j 3 --only
design,macros,grid,routing,drc,lvs,ir --out build/signoff/t21d`` (2026-12-27, 06:40 to 09:29 UTC,
with 3 threads, beside the flow of the clean run C22), gave:

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  grid         11 of 11 items passed, 181 s
  PASS  macros       15 of 15 items passed, 247 s
  PASS  lvs          26 of 26 items passed, 4047 s
  OPEN  routing      5 of 6 items passed, 4418 s
  PASS  ir           2 of 2 items passed, 7105 s
  PASS  drc          3 of 3 items passed, 10092 s

DRC found no marker (863 KLayout rules, the extra rules and density included; the longest deck,
``extra0``, ran 2 h 31 min on one thread). LVS compared 289,959 instances, 110,658 nets and 45 ports,
with no open, short or port fault. The static drop is 0.136% (1.63 mV) on VDD and 0.146% (1.76 mV) on
VSS, estimates on typical-only SRAM models. ``routing`` is open on its ``top_layer`` item alone, with
the same 41 pad nets on TopMetal2 as before under signoff 1.6d: the ``tool:`` row stands. The own
current density check, ``make current-density`` on this run's drop output, passed (every strap and
via within the technology LEF's DC limit).

What failed or went unchecked
-----------------------------

* T21 is a trial, not a clean ``make signoff``: its checks ran in three separate runs, the hand-off
  views and the pad list were not made from it, and coverage and mutants did not run on its commit
  (they passed in ``make function`` on commit 712fa30, whose RTL differs from b1f87aa only in the
  synthesis attribute).
* ``routing`` is open on the ``top_layer`` item (``tool:`` row), as in C19 and T20.
* The first ECO round again built chains of single-drive repair buffers whose extracted delay was
  1.5 ns above its own estimate (the wire factor's open resistance shortfall, ``eco_wire.rst``); the
  third round removed them.
* Power rests on typical-only SRAM models and is an estimate.
* The flow alone took 5 h 11 min on this machine, and DRC 2 h 48 min on 3 threads, so a clean ``make
  signoff`` here takes 7 h 30 min or more.
