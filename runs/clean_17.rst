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
signoff      17:36:31  running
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
after round 2 (extraction)           +0.202      0
after round 3 (extraction)           +0.203      0          hold +0.060 ns
===================================  ==========  =========  =================================================

The estimate before routing now reads the routed chip within 0.06 ns on the worst endpoint (global
routing -0.605 against the extraction's -0.548), where G13 read -0.415 against -0.911 and R9 -0.42
against -0.71 with the platform's RC. It is pessimistic in TNS (-54.0 against -3.63), as the
calibration record found on G13j.

The ECO rounds' own views are now pessimistic too. Round 2 ended its repair at -0.502 ns on its own
view, and the sign-off's extraction of its routed result read +0.202 ns. The rounds estimate the nets
that their repairs make with the placement estimate scaled by ``PTX_ECO_WIRE_FACTOR`` (1.35), a factor
set in run E8 for the platform's RC, and the calibrated RC already carries routed length and
capacitance. Replaying round 2 on a copy of its input with the factor at 1.0 (trial T17e, stopped
in its routing) ended the repair's view at -0.381 ns instead of -0.502.

Before ECO, the 30 worst endpoints of the extraction were the lanes' product registers (7, worst
-0.548 ns, ``pair_low + pair_high << 16`` into ``product``, whose last gate is an ``xnor2_1`` driving
140 fF), the crossbar's write-data select into banks 2 and 3 (14, worst -0.511 ns, no adder), and
single endpoints of ``cov_diff``, ``part_hh`` and ``comb``.

Sign-off
--------

The sign-off started at 17:36:31 and was still running when this record was written.

What failed or went unchecked
-----------------------------

The sign-off's verdict, the own checks, the hand-off views and the clock tree figures of C17 are not
in this record yet. Replay T17e was stopped in its routing, so the wire factor of 1.0 was judged on
the round's own view only.
