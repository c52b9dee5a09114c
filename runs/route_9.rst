Run 9: the whole flow from a fresh checkout (P9, C9, G9, R9, E9)
================================================================

Run 9 rebuilt the chip with ``make`` from an empty build folder, on 8 threads: the RTL and flow
inputs of commit 61a005a up to detailed routing, then the ECO stage and the GDS finish of this
record's commit. Until now every layout figure came from run 4's routed database (flow inputs of
commit 3c54a67) and three ECO rounds started by hand (E6 to E8); ``make`` had not run the later flow
in one go.

What changed in the ECO stage
-----------------------------

* ``scripts/eco_rounds.sh`` runs ``ECO_ROUNDS`` rounds (default 2): each extracts the database as it
  stands with the sign-off's ``parasitics`` check, repairs on that SPEF with ``flow/eco.tcl`` and
  routes the touched nets again. E6 to E8 needed three rounds by hand; the first two of them fixed
  what ``flow/eco.tcl`` now does in its first round (ties, clock leaves, the mo_clk driver, the
  placement estimate under the SPEF).
* Nets that the repairs make or change are estimated with 1.35 times the platform's wire resistance
  and capacitance (``PTX_ECO_WIRE_FACTOR``). In E8, 15 buffers that the repair had held to at most
  240 fF (the 300 fF limit less the 20% margin) came out at up to 316 fF once routed, 1.32 times
  that. Nets that keep their extracted parasitics are not affected.
* After ``repair_design``, every net with a pin still over its slew or capacitance limit in the
  round's view gets a stronger driver: a buffer or inverter under drive 8 takes drive 4 or 8, and any
  other driver gets a ``buf_8`` beside it that drives all the net's loads. ``repair_design`` buffers by
  the net's Steiner estimate, and on a routed net much longer than that it did nothing: in E7 and E8
  ``u_engine/u_sequencer/_08212_/Y`` kept 3.77 ns of slew against 2.51 on extracted parasitics.
  Clock nets, pads and tie cells are left as they are.
* Tied pins of standard cells within one 50 um square share a tie cell, up to the fanout limit of 8;
  the tie nearest the group's centre stays in place and the others go. The kit's only scan flop has a
  reset pin, so every flop without a reset has RESET_B tied high, and the flow's tie repair gives
  each tied pin its own tie cell: R9's routed database held 10,472 tie cells (0.076 mm2, two points
  of utilization), 8,424 of them on one RESET_B each, and read 54.6% against the band of 50 to 54%.
  On R9's routed database the step removes 6,931 tie cells and leaves 1,347 shared ones (a trial of
  the step alone; with 25 um squares it removed 5,592). SRAM inputs keep their own tie cells at their
  pins.

Lane placement guide (trial G9)
-------------------------------

The guide (``PTX_LANE_GUIDE = 1``) was tried again on run 9's netlist, up to global placement, on 4
threads. ``flow/floorplan.tcl`` made the band 1,230 x 900 um (x 1,234.7 to 2,465.2 um, y 842.1 to
1,742.2 um) for 49,008 lane and crossbar cells of 0.687 mm2. The placer then read::

    [INFO GPL-0014] Region name: ptx_lanes.
    [INFO GPL-0015] Region area:                1107633.799 um^2
    [INFO GPL-0017] Fixed instances area:       2039182.387 um^2
    [INFO GPL-0018] Movable instances area:     770564.211 um^2
    [INFO GPL-0019] Utilization:                   -82.719 %
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.8200.
    [ERROR GPL-0307] RePlAce divergence detected: ...

An OpenROAD script on the placer's failed database found no fixed instance and no blockage inside the
band (0 um2 of the design's 3.53 mm2 of fixed instances), so the 2.04 mm2 of fixed area that the
placer charges to the region, more than the region's own area, does not lie in it. The region's
density then comes out negative, and the region's overflow stays at 2.18 until the placer gives up
(2.82 in run P1, which is the same fault). An exclusive region (a fence) gave the same figures and the
same error. The guide stays off; the lanes and crossbar are placed by wire length and routability
alone.

Flow figures
------------

The whole flow up to the final report took 4,253 s (71 minutes) on 8 threads: synthesis 176 s,
placement with its repair 440 s, the tree 97 s, global routing 515 s and detailed routing 2,745 s.

=====  ==============================  ==========  =========  ===========  =======================
Stage  Step                            WNS (ns)    TNS (ns)   Hold bufs    Note
=====  ==============================  ==========  =========  ===========  =======================
P9     placement with repair           -0.31       -1.7       315          -2.32 before repair
C9     tree, setup and hold repair     -0.22       -2.4       1,086 + 26   26 in shift mode
G9     global routing with repair      -0.42 (GR)  -19.5      47           0 overflow
R9     detailed routing                --          --         --           0 violations, 0 antenna
=====  ==============================  ==========  =========  ===========  =======================

P9 equals P4 to the picosecond, as the RTL and the placement inputs are the same. The tree and the
steps after it differ from run 4 by the flow-mode scan constraints of commit 9c37d3d and the ties
placed at the SRAM pins (commit 6c29070).

ECO rounds E9a and E9b (commit ad1937f)
---------------------------------------

``make gds`` ran two ECO rounds on R9's routed database. Each round's view starts from the
sign-off's extraction of its input:

======================================  ======================  ======================
Item                                    E9a (on R9)             E9b (on E9a)
======================================  ======================  ======================
setup before the repairs                -0.712 ns, TNS -4.20    -0.530 ns, TNS -1.23
hold before the repairs                 +0.069 ns               +0.073 ns
repair_design: slew, fanout, cap        93, 47, 181             19, 2, 19
  buffers inserted, cells resized       355 in 298 nets, 26     32 in 37 nets, 7
residual drivers after repair_design    none                    1 (a buf_8 after
                                                                ``u_xbar/_08936_``)
tie cells removed (shared)              6,931 (1,347 kept)      none left to share
setup repair: buffers, resizes          139, 79                 33, 50
its view after, against its margin      -0.197 ns, 7 endpoints  -0.157 ns, 9 endpoints
hold buffers                            2                       1
nets rerouted, antenna nets repaired    2,903, 21               236, 3
======================================  ======================  ======================

The setup figures after repair are measured against the 0.2 ns margin. Each round routed to no
violation and no antenna violation.

The sign-off's timing, electrical and clock checks on E9b (``build/signoff/quick``):

* setup -0.170 ns at the slow corner in func mode, on one of 26,669 endpoints
  (``gen_lane[2].u_lane/comb_pair`` to ``comb[42]``); hold +0.074 ns;
* electrical: no slew miss and no capacitance miss but ``u_pad_spi_miso/pad`` at 10.25 pF, the
  locked board load (E8: 4 slew and 15 capacitance misses on the ECO's nets);
* clocks: passed, 28 of 28 items.

The one setup miss ran through two chains of repair buffers that E9b's repair had made, 12 and 6
``buf_1`` in a row with one load each, 1.3 ns of the path::

     1    7.0926    0.0657    0.2069    6.7309 ^ u_engine/gen_lane[2].u_lane/rebuffer28618/X (sg13g2_buf_1)
     1    5.4660    0.0500    0.1260    6.8569 ^ u_engine/gen_lane[2].u_lane/rebuffer28617/X (sg13g2_buf_1)
     ...
     1    5.4820    0.0493    0.1086   10.2395 ^ u_engine/gen_lane[2].u_lane/rebuffer28626/X (sg13g2_buf_1)
     1    4.0119    0.0412    0.1098   10.3493 ^ u_engine/gen_lane[2].u_lane/rebuffer28625/X (sg13g2_buf_1)
     1    4.3640    0.0430    0.1069   10.4562 ^ u_engine/gen_lane[2].u_lane/rebuffer28624/X (sg13g2_buf_1)

E9b held 10 such chains of 3 to 27 buffers, 125 buffers in all, one of them (27) from the
global-routing repair. ``flow/eco.tcl`` now removes every chain of three or more before its repairs
(a trial on E9b removed all 10), and the last round repairs setup without inserting buffers
(``-skip_buffering``), since nothing after it reads its new nets extracted. ``ECO_ROUNDS`` is now 3.

Third round E9c (commit 242b35e)
--------------------------------

The third round ran by hand on E9b's database (``make eco-rerun WORK=build/e9c ECO_ROUNDS=1``, so
it was the last round and repaired setup without buffers), then ``make gds-rerun``. It removed the
10 chains (125 buffers), after which its view, on the sign-off's extraction of E9b, read +0.176 ns
before any repair; repair_design fixed 5 capacitance misses with one buffer, the setup repair swapped
two pins (+0.202 ns in its view), hold took one buffer, and 297 nets were routed again, to no
violation and no antenna violation. The round took 24 minutes with its GDS.

The full sign-off of E9c (``build/signoff/e9c``, ``-j 8 --record``, alone on the machine but for
the trials below):

* setup -0.062 ns at the slow corner in func mode on one of 26,669 endpoints
  (``gen_lane[1].u_lane/comb_pair`` to ``comb[55]``, the lane's longest product path, the same
  endpoint as E8's worst at +0.007 ns); every other mode and corner met; hold met;
* electrical: no slew and no capacitance miss but spi_miso's pad at 10.25 pF (``lock:`` row);
* clocks, corners, parasitics, placement, antenna, grid, macros, crossings, structure, equiv, rtl,
  gatesim, power, ir, coverage, mutants, bench, size, design, lock, sdc, constrained, exceptions:
  passed; LVS passed, 26 of 26 items; DRC passed, every rule deck without a marker (7,072 s);
* the run wrote its 15 figures to ``runs/signoff.csv`` (``--record``), among them a hold slack of
  +0.080 ns, 1.969 mm2 of cells and 139 mW.

The run's verdict line was ``SIGNOFF FAIL ... failed: slack, electrical; open: routing, goals``: at
its start ``signoff/pending`` still held E8's slew rows, under which nothing failed, and no row for the
setup miss. The rows now follow E9c. The whole run took 7,081 s, DRC most of it.

E9c's own view had that endpoint above the 0.2 ns margin, so a net that the round changed near the
path came out slower once routed than its placement estimate. The view of the next round, on E9c's
extraction, read -0.062 ns to the picosecond.

Fourth-round trials on E9c (E9d, not kept)
------------------------------------------

* With the last round's rules as committed (no new buffers, wire estimate at 1.35 times), the setup
  repair took its own view from -0.062 ns to -0.519 ns and ended at -0.420 ns: every pin swap and
  resize hands a net from the SPEF to the scaled estimate, so the repair chased its own pessimism.
  The trial was stopped before routing.
* With the estimate at 1.0 for the last round, the resizer stopped in its first move::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_engine/gen_lane\[1\].u_lane/_18746_/Y' and net 'u_engine/gen_lane\[1\].u_lane/_11353_' at
      grid (2329200, 1674000): found route to 1 pins, expected 3

  The net lies on the failing path; the incremental global routing that the round opens had a route
  to one of its three pins. That change was not kept.

E9c is the final database of this record. What is left for the flow: a last round whose repair keeps
the SPEF on the nets it swaps or resizes, or a way round RSZ-0074 (for example, global routing of the
nets that the edits touched before the repairs), and a ``make gds`` from R9's routed database with the
three rounds as now committed, which has not been run in one go.

The committed ECO stage from R9 (run M9, stopped)
-------------------------------------------------

``make gds`` at commit 2bd3279 started the three committed rounds from R9's routed database in
``build/ptx_top`` (8 threads), beside E9c's sign-off. Its first round removed 3 chains (36 buffers,
the 27-buffer chain of the global-routing repair among them) before its repairs; from -0.712 ns
(TNS -4.10) its view ended at -0.511 ns, against -0.197 ns for E9a, which had kept the chains. The
second round read -0.866 ns (TNS -1.45) on the sign-off's extraction of the first, removed 5 chains
(71 buffers) and ended at +0.126 ns in its view, rerouting 112 nets. The run was stopped in the
second round's routing, before the third round, to land this record: the committed three-round
stage has not produced a database in one go.

The first round's result suggests that removing the chains ahead of the first repair costs the
repair more than it gains there; removing them only from the second round on, or repairing the
chain's net in the same step, is the next thing to try, judged on each round's view against the next
round's extraction.

The committed ECO stage repeats E9a to E9c (run M10)
----------------------------------------------------

Chains of repair buffers are now removed in the last round only (commit 5bbee99), so that the first
two rounds are those of commit ad1937f. ``make eco`` at that commit, on 8 threads, from a copy of
R9's work folder whose stage stamps matched the committed inputs, ran the three rounds in 4,937 s.
Each round's figures equal E9a, E9b and E9c (views -0.197, -0.157 and +0.202 ns after repair; 2,903,
236 and 297 nets rerouted), and M10's ``6_final.odb`` is the same file as E9c's, byte for byte (MD5
d6d0c229daaf9e132a4299c30de81643). ``make`` from an empty build folder therefore gives E9c.

Sizing stage on the sign-off's extraction (E9e)
-----------------------------------------------

A resized cell keeps the extracted wires of its nets: in a session that reads E9c's sign-off SPEF and
no estimate, ``replace_cell`` on ``rebuffer27703`` left the wire capacitance of net ``_11353_`` at
15.2 fF, and the worst setup path reads -0.0623 ns there as in the sign-off. ``flow/sizing.tcl``
therefore repairs setup by sizes alone in such a session: for each endpoint under a margin, each cell
of its worst path may take another size of its kind and each other load of a path net a smaller one,
and the move that most raises the sum of the shortfalls under the margin is kept if hold and the
slew and capacitance limits hold. ``flow/eco_size.tcl`` runs it in the flow's two-corner session on
the sign-off's SPEFs, legalises only the resized cells and routes their nets again; ``make size``
runs it after the ECO rounds (``scripts/eco_size.sh``).

The first try of the stage crashed in OpenSTA (segmentation fault in ``sta::CheckFanouts::check``,
called by ``sta::max_fanout_violation_count``); fanout is no longer counted, as a size does not change
it. The second crashed in ``sta::Path::vertex``: a path object kept across a timing update goes stale,
so the script now keeps only names and numbers.

Run E9e (margin 0.05 ns, no bound on net length, 4 threads) on E9c::

    [INFO FLW-0960] sizing: 1 endpoints under +0.05 ns, shortfall -0.1123 ns, setup -0.0623 ns, hold 0.0803 ns, ...
    [INFO FLW-0961] ... _19682_ sg13g2_a21oi_2 to sg13g2_a21oi_1, shortfall -0.1123 to -0.0692 ns
    [INFO FLW-0961] ... _18513_ sg13g2_inv_8 to sg13g2_inv_16, shortfall -0.0692 to -0.0319 ns
    [INFO FLW-0961] ... fanout23311 sg13g2_buf_8 to sg13g2_buf_16, shortfall -0.0319 to 0.0000 ns
    [INFO FLW-0963] sizing: 3 cells resized; 0 endpoints under +0.05 ns, ... setup 0.0508 ns, hold 0.0803 ns

Eight nets were routed again, to no violation. The sign-off's slack, electrical and clock checks on E9e
(``build/signoff/e9e_quick``) read setup +0.0015 ns at the slow corner in func mode, hold +0.081 ns,
clocks passed, and only spi_miso's ``lock:`` capacitance rows open: the setup miss was gone, but the
routed nets had given back 0.05 ns of the 0.113 ns that the view had gained. The path shows where:
``fanout23311`` moved two rows (7.56 um) to fit at drive 16, and the 440 um net that feeds it from
``rebuffer26435`` came back from the router at 110 fF against 75 fF before. Downsizing the other load
``_19682_`` gave what the view said (net ``_11353_`` 25.6 fF, 0.401 ns through ``_18746_``
against 0.437).

The stage now leaves cells on nets longer than 300 um (half perimeter of the pins) at their size,
aims at 0.08 ns and runs two rounds, the second on a fresh extraction of the first
(commit c5213e8). A trial of those settings in a single-corner session like the sign-off's (slow
corner, func mode) on E9e's extraction took its view from +0.0015 to +0.049 ns with five more cells.

Two sizing rounds (E9f) and ``make signoff`` at the committed stages (M10)
--------------------------------------------------------------------------

E9f ran the two rounds of commit c5213e8 on E9c (4 threads, 3,196 s with the final report)::

    round 1: 1 endpoints under +0.08 ns, setup -0.0623 ns; 4 cells resized
             (_19682_ a21oi_2 to a21oi_1, rebuffer27765 buf_2 to buf_4, fanout16172 buf_8 to buf_16,
             rebuffer26087 buf_2 to buf_1); view +0.0173 ns; 10 nets routed again
    round 2: on the first round's extraction, setup +0.0059 ns; 2 cells resized
             (_18680_ nor2_2 to nor2_1, _18956_ a21o_2 to a21o_1); view +0.0149 ns; 7 nets routed again

Both rounds routed to no violation. The first round's routed nets gave back 11 ps of its view's 80 ps;
the second's gave 5 ps more than its view. The sign-off's slack, electrical and clock checks on E9f
(``build/signoff/e9f_quick``): setup +0.020 ns at the slow corner in func mode (the same endpoint,
``gen_lane[1].u_lane/comb[55]``), +0.416 ns in shift mode, hold +0.081 ns, clocks passed, and only
spi_miso's ``lock:`` capacitance rows open.

M10 continued ``make`` in the same work folder at commit c5213e8 (8 threads): the sizing stage and the
GDS took 2,406 s, and its ``6_final.odb`` is E9f's, byte for byte (MD5
f6f629c7c4f36803df4698ded6e5e311), so 4 and 8 threads gave the same database here. Its quick
sign-off (``--only parasitics,slack,electrical,clocks``) read the figures of E9f. ``make signoff
SIGNOFF_ARGS=--record`` at commit 8c26995 then found every stage's inputs unchanged, ran the full
sign-off and the own checks; its results are below and in ``signoff_excerpt_m10.rst``.

Its verdict::

    SIGNOFF OPEN ptx_top (not signed off): 26 passed; open: routing, electrical, goals;
    not applicable: frozen, rebuilt, levels, faults, record

* slack: 39 of 39 items passed; setup +0.020 ns at the slow corner in func mode, +0.416 ns in shift
  mode, hold +0.081 ns (fast corner);
* electrical: no slew or capacitance miss but spi_miso's pad (10.25 pF, six ``lock:`` rows);
* routing: 5 of 6 items, ``top_layer`` on the same 41 pad nets (``tool:`` row); goals: the locked
  snapshot goal (``lock:`` row);
* LVS 26 of 26 items (2,238 s), DRC every deck without a marker (6,422 s), drop 0.13%;
* own checks after it (``make signoff``): scan shift, four-state reset, utilization 53.5%, outline,
  bank latency, current density and signal layers passed. The whole target took 6,840 s.

The run wrote its figures to ``runs/signoff.csv``; the excerpt of its reports is
``signoff_excerpt_m10.rst``, written by ``scripts/signoff_excerpt.py``.

