Run 19: the clean make signoff with the shift-mode hold round
=============================================================

Run C19 is ``make signoff`` from an empty build folder at commit c0bc94d, in a fresh clone with only
``PATH``, ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment
and every setting committed, on 12 threads (``NUM_CORES`` in the Makefile). Its flow inputs are those
of run C18 (``clean_18.rst``) with one change: the ECO stage ends with one hold round in shift mode on
a fresh extraction (``flow/eco.tcl`` with ``PTX_ECO_MODE=shift``, ``scripts/eco_rounds.sh``, commit
330d654; design review C23). The commits after 330d654 up to c0bc94d change records and documents
only. The lane guide is off and the move stage is off the chain to the GDS, as in C17 and C18 and
for the reason given in ``clean_17.rst``.

Up to the third ECO round C19 repeats C18: the repair tables of placement, tree and global routing
are the same line for line, and so are the lines of the three func rounds (``worst slack`` and the
FLW-09xx summaries). The shift-mode round then did what trial T18r did on C18's database, and the
sizing stage's final database (``6_final.odb``) equals T18r's byte for byte.

Stage times
-----------

From ``stage_times.txt`` (wall time, 12 threads). A CI run of 1,034 s (``nice``, ``.ci/run`` on a
clone of commit 2ba3738 with an empty HOME) ran beside the routing stage.

===========  ========  ========  ===========================================================
Stage        Start     Seconds   Notes
===========  ========  ========  ===========================================================
synth        01:33:38  193
floorplan    01:36:51  22
place        01:37:14  735       global placement 75 s, design repair 438 s, timing repair 143 s
cts          01:49:29  111       the tree 83 s, the shift-mode hold step 22 s
route        01:51:20  2,971     global routing with repair 353 s, detailed routing 2,325 s
eco          02:40:52  4,651     func rounds of 1,453, 989 and 994 s, the shift-mode round 947 s,
                                 then the flow's report
size         03:58:23  664       two rounds, neither resized a cell
gds          04:09:27  373       the flow's GDS, seal ring and fill
signoff     04:15:40  6,729     DRC 6,720 s, LVS 2,123 s
own-checks  06:07:49  529       scan shift, xcheck, utilization, outline, bank latency,
                                 current density, signal layers, clock tree
views       06:16:38  142       views and their read-backs, then the pad list
===========  ========  ========  ===========================================================

The flow from an empty folder to the sealed, filled GDS took 2 h 42 min 2 s (01:33:38 to 04:15:40
UTC), 17 min 42 s more than C18, of which the shift-mode round took 15 min 47 s.

Estimate against extraction
---------------------------

The flow's own view after each stage (slow corner, func mode, its repair's last line), and the
sign-off's extraction of the routed database at the start of each ECO round and sizing round
(``report_worst_slack`` in ``flow/eco.tcl`` and the sizing stage's FLW-0960 line, on the sign-off's
SPEF). The shift-mode round reads the SDC in shift mode, so its lines are shift mode's.

====================================  ==========  =========  =================================================
View                                  WNS (ns)    TNS (ns)   Worst endpoint
====================================  ==========  =========  =================================================
placement repair (estimate)           -0.557      -31.2      ``gen_lane[2].u_lane/comb[55]``
tree and its repair (estimate)        -0.700      -27.2      ``gen_lane[1].u_lane/comb[55]``
global routing and repair (GR est.)   -0.605      -54.0      ``gen_lane[1].u_lane/part_hh[0][46]``
routed, before ECO (extraction)       -0.548      --         hold +0.044 ns
ECO round 1, its own view at end      -0.384      -0.8       ``gen_lane[1].u_lane/comb[53]``
after round 1 (extraction)            -0.481      --         hold +0.031 ns
ECO round 2, its own view at end      -0.516      -2.9       ``gen_lane[1].u_lane/product[0][77]``
round 3, its view after its edits     +0.209      --         29-buffer chain removed, hold +0.032 ns
after round 3, shift mode (extr.)     +0.208      --         hold -0.006 ns (``sb_data[7]``); 12 endpoints
                                                             under the 0.08 ns margin, 5 hold buffers
after the shift round (extraction)    +0.2025     0          hold +0.0596 ns (sizing stage's view, func)
====================================  ==========  =========  =================================================

Clock slew step: round 1 gave 8 buffers to 37 register clock pins over 0.17 ns at the slow corner
(FLW-0957) and round 2 one buffer to 3 more, as in C18. The shift-mode round inserted 5 hold buffers
for 12 endpoints under its margin, 4 antenna diodes, and rerouted 270 nets (FLW-0940). Neither sizing
round resized a cell (FLW-0965).

Sign-off
--------

The whole run took 4 h 45 min 22 s (01:33:38 to 06:19:00 UTC), within the 5 h 30 min that a clean
run may take, and ``make signoff`` returned 0. The sign-off read SIGNOFF OPEN: 28 checks passed,
``routing`` is open under the ``top_layer`` row of ``signoff/pending`` alone (``tool:``, the same 41
pad nets whose pad pins lie on TopMetal2), and five had nothing to judge. Under the sign-off's own
rule the chip is therefore not signed off. The figures are in ``signoff.csv`` (``--record``) and
``signoff_excerpt_c19.rst``.

::

  PASS  slack        39 of 39 items passed, 247 s
  OPEN  routing      5 of 6 items passed, 830 s
  PASS  lvs          26 of 26 items passed, 2123 s
  PASS  drc          3 of 3 items passed, 6720 s
  SIGNOFF OPEN ptx_top (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.2025 ns (func, slow corner; +0.2078 ns in shift mode, the ``mo_clk`` output), hold
+0.0596 ns at the fast corner in both modes (``gen_lane[2].u_lane/product[0][91]`` into the scan
input of ``u_normalizer/trial_middle_q[4]``), where C18 read +0.032 ns in func and -0.006 ns in
shift mode. Clock-pin slew 125 ps at the typical corner (C18: 114 ps; at most 150), LVS 26 of 26,
DRC 0 markers (6,720 s), 7.54 m of wire, 140.8 mW at the typical corner (an estimate, typical-only
SRAM models), static drop 0.138% (1.65 mV) on VDD and 0.135% (1.62 mV) on VSS, snapshot 5,793
cycles (goal 7,372), die 9,279,600 um2, 83,169 logic cells. Every own check passed (scan shift on 8
chains and 13,094 flops, four-state reset, utilization 53.8%, outline, bank latency with 8 banks of
5 edges, current density, signal layers on 108,411 nets), and so did ``make views`` with its
read-backs (the Liberty models within 0.1 ps of the full design on 53 port checks at each corner,
tolerance 10 ps) and the pad list.

``make eco-wire`` on C19's databases and extraction (``eco_wire.rst``): 24 of 675 signal nets of
100 um and over that the ECO stage made or changed carry more wire capacitance than 1.35 times the
estimate (3.6%, at most 10%).

Clock trees
-----------

``make clock-tree`` within the run (func mode, nominal delays, the sign-off's SPEF of each corner),
the same figures as C18's to the picosecond:

=======  =====================  =====================  ========  ==========================
Corner   core_clk registers     insertion (ns)         skew      core_clk SRAM pins (ns)
=======  =====================  =====================  ========  ==========================
slow     12,291                 2.474 to 4.132         1.658     1.780 to 1.837
fast     12,291                 1.076 to 1.821         0.745     0.793 to 0.818
=======  =====================  =====================  ========  ==========================

What failed or went unchecked
-----------------------------

* The sign-off's verdict is OPEN, not PASS: the ``top_layer`` item of ``routing`` fails on the kit's
  pad pins on TopMetal2, a fault of the tool (``tool:`` row); ``make signal-layers`` stands in and
  passed (no signal wire above Metal5 on 108,411 routed nets).
* Power and drop rest on typical-only SRAM models and are estimates.
* The ECO rounds' wire factor covers wire capacitance, not resistance, nor the clock nets of the slew
  step (``eco_wire.rst``).
* The ECO and sizing stages ran at 12 threads only; the run repeats exactly at that count.

CI on the records commit c0100b0 (a fresh clone, ``bash .ci/run`` with an empty HOME and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment) passed in 1,082 s on an
otherwise idle machine, the ECO wire check's bad case among its steps, and ``make model-test`` then
passed its 31 tests in the same clone.
