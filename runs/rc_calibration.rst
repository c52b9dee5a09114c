RC calibration on G13j
======================

The flow's timing view before routing was optimistic. On G13j the placed setup read -0.31 to -0.36 ns
while the sign-off's extraction of the routed database before any ECO read -0.71 to -0.91 ns, so the
repairs before routing worked on the wrong paths. The flow took the platform's RC file, whose via
resistance is 2 ohm against the 20 ohm that the sign-off's extraction uses for Via1 to Via4. Its wire
resistance is 1.5 to 2.5 ohm/um on Metal2 and Metal3, its Metal5 capacitance half that of the others,
and it has one set for both corners although the sign-off's SPEF carries 1.12 times the typical
capacitance at the slow corner and 0.88 times at the fast corner.

Fit
---

``scripts/rc_fit.py`` reads G13j's routed ``6_final.def`` and the sign-off's slow and fast SPEF of
the same database. The three SPEF files of the sign-off are one extraction with a different
``*C_UNIT`` (1.12, 1 and 0.88 pF), so resistance does not change with corner and capacitance scales.
The script checks that the bodies are equal. Per net, it sums the routed length per layer and the
vias per cut layer, and fits total capacitance and total resistance by non-negative least squares.
No signal wire is on Metal1 or the top metals, so those layers are not fitted and the top vias keep
the sign-off's cut values.

==========  ===================  ==============  ===================
Layer       Capacitance (aF/um)  Resistance      Platform (aF/um, ohm/um)
==========  ===================  ==============  ===================
Metal2      182.0                0.438 ohm/um    169.1, 2.535
Metal3      191.6                0.440 ohm/um    182.8, 1.543
Metal4      200.5                0.435 ohm/um    166.5, 0.631
Metal5      198.2                0.439 ohm/um    85.7, 0.684
Via1..Via3  --                   20.08 ohm       2
Via4        --                   20.19 ohm       2
==========  ===================  ==============  ===================

Capacitances are at the slow corner. The fast corner gets 0.786 times these values through
``-corner fast``, which only applies in sessions that define that corner. Coupling entries make up
45.7% of the SPEF's total capacitance, and STA grounds them, as the fit does.

The per-layer resistance fits within 0.4% per net at the 90th percentile. Capacitance is looser,
because pin access and via landings are not part of the model:

==================  ======  ==============  ===========  =============
Routed length (um)  Nets    Median error    90th pct.    Sum fit/SPEF
==================  ======  ==============  ===========  =============
below 20            50,974  17.1%           36.1%        0.924
20 to 100           37,590  11.4%           25.7%        0.951
100 to 500          17,973  10.4%           25.7%        0.978
500 and up          2,675   10.2%           33.9%        1.013
==================  ======  ==============  ===========  =============

The placement estimate (``set_wire_rc``) is fitted against the estimate's own Steiner length, which
``estimate_parasitics -placement -spef_file`` gives at 1 ohm/um and 1 fF/um. Routed wire is 1.073
times the estimated length on signal nets. Capacitance is the least-squares slope through the origin
(216.0 aF/um signal, 192.1 clock). Resistance per um is fitted together with a term per pin, since
the via stacks at the pins hold most of the extracted resistance of short nets (8.8 ohm/um below
20 um, 1.1 ohm/um above 500 um), and the estimate would spread them along the wire. That gives 0.823
ohm/um signal and 0.918 clock (42 and 39 ohm per pin, left out).

Estimate against extraction
---------------------------

All sessions use ``scripts/rc_compare.tcl`` at slow_1p08V_125C in func mode with ``flow/ptx_top.sdc``
and ``flow/modes.sdc`` and propagated clocks. The sign-off's SPEF on ``6_final.odb`` reads +0.065 ns,
the same as the sign-off's report of G13j. ``5_route.odb`` was extracted with the sign-off's own
command (OpenRCX, ``IHP_rcx_patterns.rules``, the same cut resistances), with the ``*C_UNIT`` line set
to 1.12 pF as in the sign-off's slow SPEF. The global-routing estimate works on ``5_1_grt.odb``.

=========================================  ==========  =========  =================
Parasitics                                 WNS (ns)    TNS (ns)   Failing endpoints
=========================================  ==========  =========  =================
6_final, sign-off SPEF                     +0.065      0          0
6_final, placement estimate, platform RC   +0.126      0          0
6_final, placement estimate, fitted RC     -0.613      -12.26     62
5_route, extraction                        -0.911      -37.52     169
5_1_grt, global-route estimate, platform   -0.511      -11.23     75
5_1_grt, global-route estimate, fitted     -1.107      -156.64    508
=========================================  ==========  =========  =================

On the 20 worst endpoints of each extraction, the fitted RC comes close:

====================================  ==============  ================
Estimate minus extraction (ns)        Platform RC     Fitted RC
====================================  ==============  ================
placement, 20 worst of 6_final        +0.491 mean     +0.036 mean
                                      +0.37 to +0.86  -0.03 to +0.28
global route, 20 worst of 5_route     +1.422 mean     +0.272 mean
                                      +0.17 to +2.49  -0.27 to +0.72
====================================  ==============  ================

For example, ``u_normalizer/remainder_q[8]`` reads +0.065 ns extracted, +0.602 ns estimated with
the platform RC and +0.111 ns with the fitted RC, and ``u_bank_7/sram_write`` reads -0.911 ns
extracted, +1.066 ns on the global route with the platform RC and -0.295 ns with the fitted RC.

The fitted RC is pessimistic elsewhere, though. With it the placement estimate fails 62 endpoints
that the extraction passes (worst ``u_sequencer/mean_shift_q[0]``, -0.613 ns estimated against
+0.434 ns extracted), and the global-route estimate's TNS is four times the extraction's. On that
worst placement path the launch clock arrives 0.47 ns later than extracted, and three long nets read
30 to 40% more capacitance than extracted. Trials with the capacitance or the resistance alone
changed show that the capacitance causes it (old capacitance, new resistance: +0.286 ns WNS).

First flow run
--------------

Trial T17a ran the flow inputs of commit 14f5481 (the calibrated RC, the lane select copies, the guide off,
8 threads) from synthesis through the tree. The flow's own view then read these figures, against run
P9's with the platform RC:

===========================  ==================  ==================
After                        P9, platform RC     T17a, fitted RC
===========================  ==================  ==================
placement repair             -0.31 / -1.7        -0.841 / -103.0
tree and its repair          -0.22 / -2.4        -0.477 / -16.0
===========================  ==================  ==================

WNS / TNS in ns, slow corner. The placement repair took 91 s and the tree stage 101 s, close to
run G13's. T17a was stopped in global routing, to give its cores to the clean run of the same RTL
and flow (``runs/clean_17.rst``).

Not checked
-----------

Hold at the fast corner was not compared. ORFS's detailed placement step sources the platform's RC
file after the stage's own, which only matters to that step's own reports. The clock tree estimate
was not fitted apart from the clock nets' wire RC. The flow's sessions after routing
(``flow/eco.tcl``, ``flow/eco_size.tcl``, ``flow/eco_move.tcl``, ``flow/shift_hold.tcl``) and
``scripts/bank_latency.tcl`` read ``flow/setrc.tcl`` since commit 14f5481.
