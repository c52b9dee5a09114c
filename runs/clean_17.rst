Run 17: one clean make signoff
==============================

Run C17 is ``make signoff`` from an empty build folder at commit 4e03514, in a fresh clone with only
``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment and every setting
committed. Against the guided chip G13j it has three changes in the RTL and the flow:

* The lanes register their wide selects once per group of columns (design review C11), and the
  normalizer's square root and reciprocal take three cycles a bit (C16). The bench's twelve runs pass
  bit-exact, and the workload's snapshot takes 5,793 cycles (5,689 before).
* Every stage reads the layer, via and wire RC fitted to the sign-off's extraction
  (``flow/setrc.tcl``, ``runs/rc_calibration.rst``, C15).
* The lane guide is off and the move stage is off the chain to the GDS, 12 threads throughout (C17,
  C18).

The guide is off because the unguided flow of M10 closed with the ECO and sizing stages alone, while
the guided chip G13j needed two move rounds after them, carried 10.7% more wire and took about eight
hours from an empty folder.

Stage times
-----------

From ``stage_times.txt`` (wall time, 12 threads):

===========  ========  ========  ===========================================================
Stage        Start     Seconds   Notes
===========  ========  ========  ===========================================================
synth        14:33:08  179       83,168 logic cells, 13,466 buffers and ties
floorplan    14:36:07  28
place        14:36:35  790       global placement 81 s, design repair 466 s, timing repair 158 s
cts          14:49:45  136
route        14:52:01  3,661     global routing with repair 489 s, detailed routing 2,817 s
eco          15:53:02  5,160     three rounds, each on a fresh extraction, and the flow's report
size         17:19:02  693       two rounds, neither resized a cell
gds          17:30:35  356       the flow's GDS, seal ring and fill
signoff      17:36:31  6,425     DRC 6,416 s; own checks 427 s and views 127 s after it
===========  ========  ========  ===========================================================

Estimate against extraction
---------------------------

The flow's own view after each stage (slow corner, func mode, its repair's last line), and the
sign-off's extraction of the routed database at the start of each ECO round (``report_worst_slack``
in ``flow/eco.tcl`` on the sign-off's SPEF):

===================================  ==========  =========  =================================================
View                                 WNS (ns)    TNS (ns)   Worst endpoint
===================================  ==========  =========  =================================================
placement repair (estimate)          -0.557      -31.2      ``gen_lane[2].u_lane/comb[55]``
tree and its repair (estimate)       -0.700      -27.2      ``gen_lane[1].u_lane/comb[55]``
global routing and repair (GR est.)  -0.605      -54.0      ``gen_lane[1].u_lane/part_hh[0][46]``
routed, before ECO (extraction)      -0.548      -3.63      ``gen_lane[1].u_lane/product[0][91]``
ECO round 1, its own view at end     -0.384      -0.8       ``gen_lane[1].u_lane/comb[53]``
after round 1 (extraction)           -0.466      -0.466     ``gen_lane[1].u_lane/product[0][77]``
ECO round 2, its own view at end     -0.502      -2.7       ``gen_lane[1].u_lane/product[0][77]``
round 3, its view after its edits    +0.202      0          29-buffer chain removed
after round 3 (extraction)           +0.203      0          hold +0.060 ns
===================================  ==========  =========  =================================================

The estimate before routing now reads the routed chip within 0.06 ns on the worst endpoint (global
routing -0.605 against the extraction's -0.548), where G13 read -0.415 against -0.911 and R9 -0.42
against -0.71 with the platform's RC. It is pessimistic in TNS (-54.0 against -3.63), as the
calibration record found on G13j.

Round 2's repair strung a chain of 29 ``rebuffer`` cells (``buf_1``) onto lane 1's product path and
ended at -0.502 ns on its own view. The last round removes such chains before it reads timing (FLW-0956:
"1 chains of three or more repair buffers removed, 29 buffers"), and its view then read +0.202 ns on
the sign-off's SPEF of round 2's result, with the reconnected net estimated. The sign-off's extraction
of the last round's routed result read +0.203 ns, so the chain's removal held once routed.

The rounds estimate the nets that their repairs make with the placement estimate scaled by
``PTX_ECO_WIRE_FACTOR`` (1.35), a factor set in run E8 for the platform's RC, while the calibrated RC
already carries routed length and capacitance. Replaying round 2 on a copy of its input with the
factor at 1.0 (trial T17e, stopped in its routing) ended the repair's view at -0.381 ns instead of
-0.502. Whether 1.0 reads the routed nets better was not checked, so the factor stays.

Before ECO, the 30 worst endpoints of the extraction were the lanes' product registers (7, worst
-0.548 ns, ``pair_low + pair_high << 16`` into ``product``, whose last gate is an ``xnor2_1`` driving
140 fF), the crossbar's write-data select into banks 2 and 3 (14, worst -0.511 ns, no adder), and
single endpoints of ``cov_diff``, ``part_hh`` and ``comb``.

Sign-off
--------

The whole run took 4 h 59 min 42 s (14:33:08 to 19:32:50 UTC). The sign-off read SIGNOFF FAIL on
``clocks`` alone, 27 checks passed, ``routing`` open under the ``top_layer`` row (``tool:``) and five
had nothing to judge. Setup +0.203 ns and hold +0.012 ns over every mode and corner, LVS 26 of 26,
DRC 0 markers (6,416 s), 7.54 m of wire, 140.8 mW at the typical corner (an estimate), goals met
(5,793 snapshot cycles, die 9,279,600 um2). The own checks all passed (scan shift on 8 chains and
13,094 flops, four-state reset, utilization 53.8%, outline, bank latency, current density, signal
layers on 108,383 nets), and so did ``make views`` with its read-backs and the pad list. The figures
are in ``signoff_excerpt_c17.rst``; ``signoff.csv`` now holds C18's.

::

  FAIL  clocks       26 of 28 items passed, 361 s
        fail slew/func/typ_1p20V_25C: 175.37 ps (at most 150), u_rx_b/u_fifo/g_entry[6].entry_data[11]$_DFF_P_/CLK; 25 of 13094 pins over
        fail slew/shift/typ_1p20V_25C: 175.37 ps (at most 150), u_rx_b/u_fifo/g_entry[6].entry_data[11]$_DFF_P_/CLK; 25 of 13094 pins over
  SIGNOFF FAIL ptx_top (not signed off): 27 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The 25 pins are five bits (2, 11, 12, 14, 31) of each of port B's FIFO entries 2 and 4 to 7. Each
entry's gated clock has a small tree of its own, and these five flops sit at the far end of one leaf
net (``clknet_3_4_0_u_rx_b/u_fifo/g_entry[6].entry_clk``: a ``buf_16`` with 51 ps at its output and
175 ps at the flops). At the slow corner the same pins read 221 ps, 1.26 times, where no limit
applies. The tree was built on the calibrated RC's estimate, which fits the via stacks at the pins
apart from the wire (about 40 ohm a pin, left out of ``set_wire_rc``), so it judged those wires
short enough. Nothing in the flow looked at clock slew after routing.

Fix, for the next run: the ECO rounds other than the last give every register clock pin over
0.17 ns at the slow corner (about 135 ps at the typical corner) a buffer beside it, shared by the
slow pins of one net (``flow/eco.tcl``, ``PTX_ECO_CLOCK_SLEW``). Trial T17c ran C17's second ECO round
again with it on a copy of its input (4 threads), then the sign-off's
``--only parasitics,slack,clocks`` on its result. The step gave 9 buffers to 40 clock pins, every one
on port B's FIFO entries, and the clock-pin slew passed in both modes (the check then failed only on
the two pending rows with nothing under them). Setup did not: ``gen_lane[1].u_lane/product[0][77]``
from ``pair_low[0][49]`` read -0.442 ns. Hold read +0.008 ns.

::

  FAIL  slack        38 of 39 items passed, 187 s
        fail setup/func/slow_1p08V_125C: -0.44193 ns (at least 0), u_engine/gen_lane[1].u_lane/pair_low[0][49]$_DFF_P_/Q to u_engine/gen_lane[1].u_lane/product[0][77]$_DFF_P_/D; 1 of 26895 endpoints miss, by 0.4419 ns in all

The path in T17c's report runs through the same chain of ``rebuffer`` cells that C17's second round
made, after the ``xnor2_1`` that ends the adder, and only the last round removes it. So the replay
shows the state between the second and third rounds, not a miss of the clock step. Trial T17c3 then
ran the last round on T17c's result (4 threads): it removed the same 29-buffer chain and added no
clock buffer, and the sign-off's ``--only parasitics,slack,clocks,electrical`` on its result passed
slack (+0.199 ns setup, +0.007 ns hold), clock-pin slew and electrical. The clocks check failed only
on the two pending rows, which have nothing under them there. A clean run with the step has not been
made yet; hold keeps only 7 ps there, against C17's 60 ps.

What failed or went unchecked
-----------------------------

C17's verdict is SIGNOFF FAIL, because its commit had no pending row for the clock slew; the rows
are in ``signoff/pending`` now, with the figure and cause. Its hold slack at the sign-off (+0.012 ns)
is under the flow's own view (+0.060 ns).

Replay T17e was stopped in its routing, so the wire factor of 1.0 was judged on the round's own view
only. Replay T17c ran at 4 threads, so it differs from C17 in the thread count as well as in the
clock step.
