Run 13: a lane guide that costs no slack (G13a to G13s, G13)
============================================================

Run 11 (``guide_11.rst``) made the lane guide work in the placer, but every form of it cost setup
slack: the centred band held the lanes at 61.7% (the placer's figure, with its allowance for pins),
the same as the target density of 0.62, while the rest of the core stood at 52.3%. Run 13 looked at
where the placer puts the lanes without the guide, moved the band there, and let the detailed placer
finish what a guided global placement leaves. All trials: RTL and synthesis of run 9 (M10's netlist),
floorplan and placement with the flow of commit 612dc89 and the trial settings below, 4 threads.

Baseline at 4 threads
---------------------

``make place`` without the guide at 4 threads (G13base) gave M10's ``3_place.odb`` byte for byte (P9
ran at 8 threads): global and detailed placement repeat across these thread counts, so the trials
compare with P9 directly.

Where the placer puts the lanes
-------------------------------

Cell centres of the placed design (``3_place.odb``), share of each unit's cells in the central
column between the bank columns (x 1,160 to 2,540 um) and in G13n's band (x 1,235 to 2,465, y 1,021
to 1,994 um); measured with a short OpenROAD script over the instances, not committed:

================  =================  =================  =================
Unit              G13base (P9)       G13n               G13s
================  =================  =================  =================
lane 0            25.0% / 25.0%      100.0% / 99.7%     56.2% / 52.7%
lane 1            76.0% / 65.4%      100.0% / 100.0%    100.0% / 82.1%
lane 2            100.0% / 100.0%    100.0% / 99.6%     89.9% / 88.1%
crossbar          100.0% / 76.0%     98.5% / 19.5%      99.9% / 54.5%
================  =================  =================  =================

Without the guide, lane 0 sits north of the west bank column (x 469 to 1,364 um for nine in ten of
its cells), lane 1 north of the east column and lane 2 in the centre, all three north of y 1,325 um,
between the bank columns' tops and the coefficient SRAM that feeds them. Run 11's band was centred
between the accumulator and the coefficient SRAM, south of where the lanes go, so it pulled them
away from the coefficient SRAM, the sequencer's register file and the normalizer, and held them at
the target density.

Trials
------

All bands are 1,230 um wide (between the bank columns less half a channel on each side) and sized for
the lanes' 0.598 mm2 of cells at ``PTX_LANE_GUIDE_DENSITY``. "Stop" is the overflow at which the
guided global placement ends (``global_placement -overflow``, for both of the flow's global
placements); the flow's own is 0.1. Slack is the flow's at the slow corner after the placement
repair (before it in brackets); HPWL is the detailed placer's legalised figure.

========  ==========================  ====  =================  ============  ========  =======
Run       Band                        Stop  Placed WNS (ns)    TNS (ns)      HPWL (m)  In band
========  ==========================  ====  =================  ============  ========  =======
P9        none                        0.1   -0.308 (-2.320)    -1.7 (22)     6.87      --
G11b      centred, 0.55, 1230x884     0.1   -0.432 (-2.839)    -1.1 (26)     7.30      99.8%
G13a      centred, 0.50, 1230x973     0.1   -0.590 (-5.448)    -27.8 (271)   10.70     94.3%
G13r      centred, 0.50               0.3   -0.383 (-8.369)    -6.2 (85)     9.40      99.9%
G13r5     centred, 0.50               0.5   -0.279 (-6.027)    -27.9 (236)   9.11      98.9%
G13n      north, 0.50, y 1021-1994    0.3   -0.355 (-1.919)    -5.2 (28)     7.25      99.7%
G13s      as G13n, then unguided      0.3   -0.268 (-1.987)    -0.5 (10)     6.39      67.1%
========  ==========================  ====  =================  ============  ========  =======

The count in brackets after TNS is the number of failing endpoints.

* G13a: a larger centred band at the same utilization as the rest of the core (0.50) made things
  worse than G11b's: it fenced more of the centre against every other cell during global placement
  (worst path a bank read register, 271 failing endpoints).
* G13r, G13r5: stopping the guided placement early gave the detailed placer less packed lanes; the
  centred band still cost 37% (G13r) and 33% (G13r5) more wire than P9. G13r's global routing needed
  more than 16 of its 30 extra iterations to remove overflow (run 9: 7) and was stopped there.
* G13n: the band against the coefficient SRAM's halo, where two of the lanes lie without the guide,
  cost 5.5% more wire than P9 and kept every lane in the central column; the detailed placer moved
  cells by 5.6 um on average (P9: 3.7 um).
* G13s: G13n's guided places, then the region released and the placer's Nesterov stage run again
  without it from those places (``global_placement -skip_initial_place``, trial hook): the best
  placed slack and the least wire of all, but lane 0 drifted back over the west column (56% in the
  central column), so the guide did not hold.

A first form of the release hook called ``global_placement -incremental``; the placer found every
cell placed and skipped it (``GPL-0156``), so G13r, G13r5 and G13n are exactly a guided global
placement stopped at their overflow, and that is how the flow now describes them.

Global routing (``5_1_grt`` after the tree, 4 threads):

========  =================  ===========  ========  ==============
Run       WNS (ns)           TNS (ns)     Overflow  Wire (m)
========  =================  ===========  ========  ==============
G9 (M10)  -0.420             -19.5 (52)   0         9.63
G11b      -0.628             -26.7 (59)   0         10.62
G13n      -0.415             -18.7 (66)   0         10.53
========  =================  ===========  ========  ==============

G13n's worst path after global routing lies in a lane (``gen_lane[0]`` partial product), as in G9.

Pictures of G13n's placement, drawn by ``scripts/placement_images.py`` from its ``3_place.odb``
(lanes and crossbar in orange): ``img/ptx_top_place_g13n.png`` and ``img/ptx_top_congestion_g13n.png``.
The script's wire-demand estimate (RUDY, demand over supply in 13,500 bins) reads a median of 0.17, a
99th percentile of 0.65 and a worst bin of 0.91 with no bin above 1 for G13n, against 0.17, 0.74 and
1.31 with 34 bins above 1 for P9's placement (G13base).

.. image:: img/ptx_top_place_g13n.png

Settings of the flow
--------------------

G13n's form is now the flow's lane guide: ``PTX_LANE_GUIDE_ALIGN = north``,
``PTX_LANE_GUIDE_DENSITY = 0.50``, ``PTX_LANE_GUIDE_OVERFLOW = 0.3`` (``flow/config.mk``, commit
28cbb46), with ``PTX_LANE_GUIDE`` still 0 on the main line until a full run with it signs off. With
the guide off the settings change nothing (no region, no overflow argument).

The guide check's bad case (``tests/cases/guide_bad/config.mk``) now claims that the guide holds port
A's receiver, whose cells the placement puts at the south edge: the check must fail its guided-cells
item whether the flow places with the guide or without it (on G13n: 0 of 937 cells in the band; on
P9 also no band recorded).

Full run with the guide (G13)
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at 8 threads, with the flow of commit
28cbb46 and ``PTX_LANE_GUIDE = 1`` (the only change): floorplan and placement gave G13n's databases
byte for byte (``3_3_place_gp.odb``, ``3_place.odb``), and so did the tree (``4_cts.odb``); global
routing read as G13n's (-0.415 ns, 10.53 m, no overflow). Detailed routing ended with 0 violations
and 8.18 m of wire (run 9: 7.45 m, so 9.8% more; R11b: 8.34 m).

The sign-off's extraction at the start of the first ECO round:

=========================  ===============  ===============  ===============
Start of ECO round 1       G13              R11b (G11b)      R9 (M10's)
=========================  ===============  ===============  ===============
Worst setup slack          -0.911 ns        -1.878 ns        -0.712 ns
Setup TNS                  -37.3 ns         -117.6 ns        -4.20 ns
Worst hold slack           +0.059 ns        +0.021 ns        +0.069 ns
=========================  ===============  ===============  ===============

The round's design repair ran as in run 9 (324 buffers, 45 cells resized). Its setup repair worked on
1,846 endpoints below the round's 0.2 ns margin and had reached -0.170 ns in its own view after 1,602
iterations when OpenROAD stopped with ``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position``, raised by the incremental global routing that runs under the repair
(``flow/eco.tcl``, ``repair_timing -setup``). The make target failed there, so G13 has no ECO result,
no GDS and no sign-off. R11b's first ECO round stopped in the same place, on a segmentation fault in
``grt::GlobalRouter::updateDirtyRoutes``; run 9's rounds never did. The routed databases of G13 and run
9 hold the same libraries, no region or group, and the same 14 blockages (checked with a short
OpenROAD script), so nothing that the guide's hooks leave behind was found to explain it.

What G13 shows: the guided chip routes cleanly and starts its ECO 0.20 ns behind run 9 (R11b: 1.17 ns),
with nine times the TNS.

The setup repair of that round had removed two buffers, and GRT-0703 is raised where the router joins
the routes of the two nets at a removed buffer's pin. Run 9's three rounds removed none. So with the
guide on, the ECO's setup repair now keeps every buffer (``-skip_buffer_removal`` in ``flow/eco.tcl``,
commit 7751ae2; with the guide off the repair's arguments are as before). G13's ``make signoff`` was
started again with it from the routed database (every stage up to routing unchanged): the first round
ran past the point of the fault and ended its setup repair at -0.611 ns in its own view, with 72
endpoints failing (run 9's first round: -0.197 ns and 7; run 9's second round then read -0.530 ns in
the sign-off's extraction). At the start of the second round the sign-off's extraction of G13 read
-1.330 ns and TNS -17.1 ns on the slow corner (run 9: -0.530 and -1.23); the worst slack had grown by
0.42 ns over the round while the TNS halved, and the second round's repair, in its own view, began at
-1.972 ns on 139 endpoints (worst ``u_bank_3/sram_wdata[9]``; run 9: -0.339 on 15). The run was stopped
there, as it was not converging: G13 has no sizing stage, GDS or sign-off.

Verdict: G13n's guide is level with the flow without it up to global routing, but the guided chip comes
out of detailed routing 0.20 ns behind (TNS nine times) and the ECO rounds do not bring it back.
``PTX_LANE_GUIDE`` stays 0 and M10 remains the design of record.

Why the guided chip's ECO did not converge (analysis of G13's databases)
-------------------------------------------------------------------------

Read on G13's database after its first ECO round (``6_eco_in.odb`` of the second round) and the
sign-off's extraction of it, with short OpenROAD scripts (not committed), 4 threads:

* The first round's design repair (``repair_design``) is what turned -0.911 ns into the -1.572 ns on
  1,846 endpoints that its setup repair then began from (run 9's: -0.369 ns on 63). Replayed on the
  second round's input, it took the worst path from -0.534 to -1.972 ns: on ``gen_lane[0]``'s
  ``req_select[3]`` it put a ``buf_1`` in front of eight crossbar loads (0.210 pF, 1.32 ns of slew) and
  another in front of eight more (0.150 pF).
* The repairs' new nets were routed around the full centre between the bank columns. Of the 444 nets
  over 200 um that the first round's repair buffers drive, 115 came out more than twice their
  bounding box and 63 more than three times, up to 7.3 times (a ``buf_8``'s 346 um net routed in
  2,537 um, west to x = 1,404 um and back east); after run 9's first two rounds, 20 of 252 and 11.
  Their routed wire was 461 mm against 262 mm of bounding box (run 9: 172 and 128). The sign-off
  read such nets at up to 6 times the placement estimate that the repairs had used (0.083 pF
  estimated, 0.510 extracted; the median over all of them was 0.99).
* The global routes that the ECO's incremental routing holds see the detours: 0.331 pF for that net
  (0.444 with the wire RC scaled by 1.35). Setting the global-routing layer adjustments to 0 in place
  of the ECO's did not change those routes (the same guides, byte for byte). On a 1% sample of nets
  (1,100), the extraction's wire capacitance was 1.11 times the global routes' (1.25 on the 206 nets
  over 20 fF), and 1.63 times on the 115 detoured nets.
* The extraction's worst path after the round (-1.330 ns, ``gen_lane[1]`` ``comb_sub`` to
  ``comb[8]``) runs through 37 rebuffer cells in a row that the round's setup repair had made;
  chains are removed in the last round only.
* The congestion picture of the flow's final report shows the centre's north-east, where the guide
  packs the lanes, far more crowded than run 9's, and the west and east areas north of the bank
  columns, where the lanes go without the guide, left nearly empty.

So on the guided chip the ECO's view missed what the router did with its buffers: it judged new nets
by a placement estimate that cannot see a full centre.

The global routing already showed where: from the flow's ``route.guide`` after global routing
(``scripts/route_usage.py``, with ``--region`` and ``--columns 900 1700``), the share of 7.2 um routing cells whose wire segments fill more than
80% of the layer's tracks:

=====================================  ===============  ===============
Cells over 80% (tracks of the layer)   G13 (guided)     run 9 (M10's)
=====================================  ===============  ===============
Central column, Metal3 (horizontal)    15.1%            11.2%
Central column, Metal4 (vertical)      2.7%             0.9%
x 2,385 to 2,455, y 900 to 1,700, M4   18%              3%
x 2,315 to 2,385, y 900 to 1,700, M3   33%              22%
East edge strip, Metal4, mean use      0.69             0.47
=====================================  ===============  ===============

(The central column is x 1,160 to 2,540 um over the whole core height; the east edge strip is x 2,400
to 2,540, y 900 to 1,600 um; coordinates in um.) The east half of the guided band, next to the east bank column, is
where the vertical tracks fill up, and where the first round's new nets could not pass. Global
routing had no overflow in either run, so that figure alone did not show it; these shares are the
measure to judge a next guide form by at global routing.
