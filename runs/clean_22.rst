Run 22: the clean make signoff of the mended RTL
================================================

Run C22 is ``make signoff`` from an empty build folder at commit 6175774, in a fresh clone with only
``PATH``, ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment
and every setting committed, on 12 threads (``NUM_CORES`` in the Makefile). Its flow inputs are those
of commit b1f87aa, which trial T21 laid out (``trial_21.rst``); the commits after b1f87aa change
records and documents only. It started at 06:39:39 UTC on 2026-12-27.

C22 repeats T21. The floorplan, placement, tree and routed databases (``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``) and the ECO stage's last input (``6_eco_in.odb``) equal
T21's byte for byte, and the ``worst slack`` and FLW-09xx lines of the three func rounds and the
shift-mode round are T21's line for line. The synthesized netlist differs from T21's only in the
source paths of its ``src`` attributes (the clone's folder).

Stage times
-----------

From ``stage_times.txt`` (wall time, 12 threads). From 06:40 to 09:29 UTC the sign-off's checks that
read the GDS ran on T21's layout beside it, on 3 threads (``trial_21.rst``).

===========  ========  ========  ===========================================================
Stage        Start     Seconds   Notes
===========  ========  ========  ===========================================================
synth        06:39:39  278
floorplan    06:44:17  36
place        06:44:53  1,990
cts          07:18:03  383
route        07:24:26  4,803
eco          08:44:29  7,112     func rounds, the shift-mode round, then the flow's report
size         10:43:01  2,224     two rounds, one buffer resized in each, as in T21
gds          11:20:05  590       the flow's GDS, seal ring and fill
signoff      11:29:55  10,209     DRC, LVS and the rest on 12 threads
===========  ========  ========  ===========================================================

The flow from an empty folder to the sealed, filled GDS took 4 h 50 min 16 s (06:39:39 to 11:29:55
UTC), 20 min 36 s less than T21, which had a CI run beside its placement.

The layout
----------

The sizing stage's final database (``6_final.odb``) equals T21's byte for byte, and both sizing
rounds printed T21's lines (``comb[54]`` from -0.0148 to +0.0781 ns on the extraction, one buffer
resized in each round). The sealed GDS (``6_sealed.gds``, 219,895,468 bytes) has T21's size, and a
record-by-record comparison of the two files (a one-off script, not a project check) found 19,729,639
records, of which 499 differ, all of them the date stamps of the library and structure headers
(BGNLIB, BGNSTR). The layout of C22 is therefore T21's, and the checks that read T21's GDS
(``trial_21.rst``: DRC with no marker, LVS 26 of 26, drop, grid, macros) were made on the same shapes.

Sign-off
--------

``make signoff`` runs ``signoff run signoff/ptx_top.toml -j 12``, then the own checks, the hand-off
views and the pad list. The sign-off took 10,209 s (2 h 50 min; DRC 10,195 s, LVS 3,347 s) and read:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    3 of 3 items passed
  PASS  bench        18 of 18 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    11 of 11 items passed
  PASS  grid         11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      12 of 12 items passed
  PASS  macros       15 of 15 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       28 of 28 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        6 of 6 items passed
  OPEN  routing      5 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          26 of 26 items passed
  PASS  drc          3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed
  SIGNOFF OPEN ptx_top (not signed off): 29 passed; open: routing; not applicable: frozen,
  rebuilt, levels, faults

The sign-off's setup and hold reports of both modes at the slow and fast corners equal T21's byte for
byte, so its slack is T21's: setup +0.0928 ns (func, slow corner, ``gen_lane[2].u_lane/comb[54]``),
hold +0.0705 ns (fast corner, func and shift). ``routing`` is open on its ``top_layer`` item alone,
the 41 pad nets of the ``tool:`` row. The bench gave 5,793 cycles a snapshot (goal 7,372). The drop is
0.136% (1.63 mV) on VDD and 0.146% (1.76 mV) on VSS, an estimate. The RTL match is a full proof but for
5 of 42,106 compare points (the motion buffer), which rest on 20,000 random cycles.

Own checks
----------

So that the own checks' results would not wait on DRC, they were also run on C22's database while
its sign-off ran, in the same clone, one at a time (``make <check>`` with the sign-off's SPEF, 11:52
to 12:05 UTC), and ``make current-density`` on the sign-off's drop output once ``ir`` had ended. All
passed: scan shift (8 chains, 13,128 flops, every bit at its ``mo_data`` pin), xcheck (every output
known from the first core cycle after reset), utilization (53.7%), outline, signal layers (109,629
routed nets, none above Metal5), reset crossings, bank latency (8 banks of 5 edges, no negative
stage slack) and the clock tree at both corners, and current density (every strap and via within the
technology LEF's DC limit). ``make signoff`` runs them again after its sign-off.

What is open
------------

* ``make signoff``'s own checks, hand-off views and pad list, which follow the sign-off, had
  not ended when this record was written (14:20 UTC), and the build folder was not kept. The own
  checks had passed on the same database beside the sign-off (above), and make pad-list
  PAD_RUN="run C22" on C22's final database wrote doc/pad_list.rst. C22's hand-off views were never
  read back; run C23 (``clean_23.rst``) ran the same flow inputs to the end of ``make signoff``.
* ``routing`` is open on the ``top_layer`` item (``tool:`` row), so the verdict cannot be SIGNOFF
  PASS, as in C19.
* Power and drop rest on typical-only SRAM models and are estimates.
