Run 18: the clean make signoff with the clock slew step
=======================================================

Run C18 is ``make signoff`` from an empty build folder at commit d788c3e, in a fresh clone with only
``PATH``, ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment
and every setting committed, on 12 threads (``NUM_CORES`` in the Makefile). Its flow inputs are those
of run C17 (``clean_17.rst``) with one change: the ECO rounds other than the last give every register
clock pin over 0.17 ns of slew at the slow corner a buffer beside it (``flow/eco.tcl``,
``PTX_ECO_CLOCK_SLEW``, commit 6d11ca6). Commit d788c3e also takes C17's two clock slew rows out of
``signoff/pending``, since the sign-off fails a pending row under which nothing fails. The lane guide
is off and the move stage is off the chain to the GDS, as in C17 and for the reason given there.

Up to the routed database C18 repeats C17: the repair tables of placement, tree and global routing
are the same line for line (placement -0.557 ns, tree -0.700 ns, global routing -0.605 ns), and the
first ECO round read the same extraction (-0.548 ns setup, +0.044 ns hold).

Stage times
-----------

From ``stage_times.txt`` (wall time, 12 threads). C17 ran beside CI and took longer in detailed
routing; C18 had the machine to itself but for a CI run of 1,004 s (``nice``) during synthesis and
placement.

===========  ========  ========  ===========================================================
Stage        Start     Seconds   Notes
===========  ========  ========  ===========================================================
synth        20:03:16  167
floorplan    20:06:03  24
place        20:06:27  754       global placement 165 s, design repair 381 s, timing repair 129 s
cts          20:19:01  107
route        20:20:48  2,882     global routing with repair 344 s, detailed routing 2,254 s
eco          21:08:50  3,716     rounds of 1,479, 985 and 971 s, then the flow's report
size         22:10:46  666       two rounds, neither resized a cell
gds          22:21:52  344       the flow's GDS, seal ring and fill
signoff      22:27:36  6,346     DRC 6,337 s, LVS 1,924 s
own-checks   00:13:22  478       scan shift, xcheck, utilization, outline, bank latency,
                                 current density, signal layers, clock tree
views        00:21:20  144       views and their read-backs, then the pad list
===========  ========  ========  ===========================================================

The flow from an empty folder to the sealed, filled GDS took 2 h 24 min 20 s (20:03:16 to 22:27:36
UTC).

Estimate against extraction
---------------------------

The flow's own view after each stage (slow corner, func mode, its repair's last line), and the
sign-off's extraction of the routed database at the start of each ECO round and sizing round
(``report_worst_slack`` in ``flow/eco.tcl`` and the sizing stage's FLW-0960 line, on the sign-off's
SPEF):

===================================  ==========  =========  =================================================
View                                 WNS (ns)    TNS (ns)   Worst endpoint
===================================  ==========  =========  =================================================
placement repair (estimate)          -0.557      -31.2      ``gen_lane[2].u_lane/comb[55]``
tree and its repair (estimate)       -0.700      -27.2      ``gen_lane[1].u_lane/comb[55]``
global routing and repair (GR est.)  -0.605      -54.0      ``gen_lane[1].u_lane/part_hh[0][46]``
routed, before ECO (extraction)      -0.548      --         hold +0.044 ns
ECO round 1, its own view at end     -0.384      -0.8       ``gen_lane[1].u_lane/comb[53]``
after round 1 (extraction)           -0.481      --         hold +0.031 ns
ECO round 2, its own view at end     -0.516      -2.9       ``gen_lane[1].u_lane/product[0][77]``
round 3, its view after its edits    +0.209      --         29-buffer chain removed, hold +0.032 ns
after round 3 (extraction)           +0.2026     0          hold +0.0321 ns (sizing stage's view)
===================================  ==========  =========  =================================================

Clock slew step: round 1 gave 8 buffers to 37 register clock pins over 0.17 ns at the slow corner
(FLW-0957), round 2 one buffer to 3 more, and the last round, which does not run the step, reported
none left over the threshold. Round 2 again strung a chain of 29 ``rebuffer`` cells onto lane 1's
product path, and the last round removed it (FLW-0956), as in C17. Neither sizing round resized a
cell (FLW-0965).

Sign-off
--------

The whole run took 4 h 20 min 28 s (20:03:16 to 00:23:44 UTC), within the 5 h 30 min that a clean
run may take. The sign-off read SIGNOFF FAIL on ``slack`` alone: 27 checks passed, ``routing`` is open
under the ``top_layer`` row (``tool:``, the same 41 pad nets on TopMetal2) and five had nothing to
judge. ``clocks`` passed 28 of 28 items, so C17's clock-pin slew is met. The figures are in
``signoff.csv`` (``--record``, now C19's) and ``signoff_excerpt_c18.rst``.

::

  FAIL  slack        38 of 39 items passed, 254 s
        fail hold/shift/fast_1p32V_m40C: -0.006344 ns (at least 0), sb_data[7] to u_rx_b/data_q[7]$_DFF_PN0_/D; 1 of 26859 endpoints miss, by 0.006344 ns in all
  SIGNOFF FAIL ptx_top (not signed off): 27 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.203 ns (func, slow corner; +0.208 ns in shift mode), hold +0.032 ns in func mode and
-0.006 ns in shift mode at the fast corner, LVS 26 of 26, DRC 0 markers (6,337 s), 7.54 m of wire,
140.8 mW at the typical corner (an estimate, typical-only SRAM models), static drop 0.138%
(1.65 mV), snapshot 5,793 cycles (goal 7,372), die 9,279,600 um2, 83,169 logic cells. Every own
check passed (scan shift on 8 chains and 13,094 flops, four-state reset, utilization 53.8%, outline,
bank latency with 8 banks of 5 edges, current density, signal layers on 108,403 nets), and so did
``make views`` with its read-backs (model within 0.1 ps of the full design on 53 port checks at each
corner, tolerance 10 ps) and the pad list.

The missed path is the tester's 0 ns budget on ``sb_data[7]`` in shift mode, into port B's capture
register. Its data reaches the flop through two ``dlygate4sd3_1`` hold cells that the shift-mode hold
step after the tree (``flow/shift_hold.tcl``) put there; in C17 the same path read +0.012 ns. In C18
the second cell drives 11.5 fF instead of 17.2 fF (12 ps less delay) and the capture clock comes
2.5 ps later, after the ECO rounds' reroutes. The rounds time the flow's own mode (func clocks with
``scan_en`` free), in which the sample ports carry their budgets to the forwarded clocks, so no
round saw the path.

Clock trees
-----------

``make clock-tree`` within the run (func mode, nominal delays, the sign-off's SPEF of each corner):

=======  =====================  =====================  ========  ==========================
Corner   core_clk registers     insertion (ns)         skew      core_clk SRAM pins (ns)
=======  =====================  =====================  ========  ==========================
slow     12,291                 2.474 to 4.132         1.658     1.780 to 1.837
fast     12,291                 1.076 to 1.821         0.745     0.793 to 0.818
=======  =====================  =====================  ========  ==========================

The registers' spread runs, as on G13j, from the motion buffer (``u_motion_tx/buffer[15]``, earliest)
to the mo_clk divider (``u_motion_tx/mo_clk``, latest), and the SRAM branch is kept early on purpose.

Fix and trials
--------------

The ECO stage now ends with a hold round in shift mode: a fresh extraction, then ``flow/eco.tcl``
with ``PTX_ECO_MODE=shift``, which reads the SDC in shift mode and repairs hold alone
(``scripts/eco_rounds.sh``, commit 330d654; design review C23).

* T18s ran the round by hand on C18's final database with C18's sign-off SPEF (4 threads): its view
  read -0.006 ns on the same endpoint, found 12 endpoints under the 0.08 ns margin and inserted 5
  hold buffers; 270 nets were rerouted, with no antenna left. The sign-off's ``--only
  parasitics,slack,clocks,electrical`` on its result passed all four: setup +0.202 ns, hold
  +0.060 ns in both modes (func +0.060, shift +0.060 at the fast corner), clock-pin slew met.
* T18r ran the same round through ``scripts/eco_rounds.sh`` (``ECO_ROUNDS=0 make eco-rerun``, 4
  threads) from C18's final database, with the script's own extraction and the flow's final report.
  Its database equals T18s's byte for byte, and the same four checks passed. The sizing stage
  (``make size-rerun``, 12 threads) then resized no cell (its view: setup +0.2025 ns, hold
  +0.0596 ns), and ``make gds-rerun`` wrote the sealed GDS. The sign-off's ``--only
  parasitics,slack,clocks,electrical,lvs,routing,antenna,grid,macros,placement,corners,sdc,constrained,exceptions``
  on that result passed 13 checks, LVS 26 of 26 among them, with ``routing`` open under the
  ``top_layer`` row alone.

T18s's round took 28 minutes and T18r's 36 with its extraction and the flow's final report, both at
4 threads beside C18's DRC, so a clean run with the round should stay near 4 h 50 min.

What failed or went unchecked
-----------------------------

C18's verdict is SIGNOFF FAIL on one hold endpoint, and no clean run with the shift-mode hold round
has been made. The trials' ECO round ran at 4 threads, the flow at 12. DRC, power, drop, the bench
and the other checks of the RTL were not run on T18r's result. No pending row stands for the miss, since
the next clean run is expected to pass it and a row with nothing under it fails the sign-off.
