Run 14: the guided chip's ECO (G13e, G13f) and a lower-density band (G14a)
==========================================================================

Run 13 (``guide_13.rst``) left the guided chip G13 routed with no violation but 0.20 ns behind run 9
in the sign-off's extraction, and its ECO rounds did not converge. The analysis at the end of
``guide_13.rst`` found why: the first round's repair buffers drove new nets that the router laid around
the full centre (up to 7 times their bounding box), which the repairs had judged by a placement
estimate. Run 14 tried two ways to give the ECO rounds a truer view on G13's routed database
(``6_final_route.odb``, every stage up to routing unchanged), and one placement form.

G13e: the repairs' new nets estimated from global routes
--------------------------------------------------------

Flow of commit 883189c (then e698042 and 56e79d7), guide on, ``make signoff`` at 8 threads in G13's
work folder; with the guide on, ``flow/eco.tcl`` scaled the layers' wire resistance and capacitance by
1.35 and called ``estimate_parasitics -global_routing`` in place of the placement estimate, so that the
resizer would see each new net as the ECO's incremental global routing lays it, and removed
repair-buffer chains in every round.

* First start: the estimate stopped with ``EST-0005`` ("Run global_route before estimating parasitics
  for global routing") after the round's edits, although the incremental routing was open. Closing and
  opening it again before the estimate (commit e698042) passed that point: the slack after the edits
  read as before, -0.911 ns, TNS -37.3 ns.
* Second start: the design repair stopped at its first net with ``RSZ-0074`` ("Failed to build tree
  from global routes for pin 'u_engine/gen_lane[1].u_lane/_19321_/Y' ... found route to 1 pins,
  expected 2"), a three-pin net whose pins lie within 12 um of each other across two routing cells.
  The routes that the incremental routing takes from the detailed wires missed pins of 84 nets
  (``EST-0026``) in a first check.
* Third start: the round first routed every net globally (commit 56e79d7), and the design repair
  stopped on the same net with the same error.

So no round ran. The change was taken out again (commit 8fefb7f); ``flow/eco.tcl`` is as at commit
7751ae2. OpenROAD-flow-scripts' public bug tracker reports the same error after global routing on
other designs (report 4309, "RSZ-0074 after CUGR global routing", where guides missed pins).

G14a: a band at 0.40 instead of 0.50
------------------------------------

Flow of commit bcce1ae with ``PTX_LANE_GUIDE = 1`` and ``PTX_LANE_GUIDE_DENSITY = 0.40`` in the
environment, synthesis of run 9, 4 threads: a band of 1,230 x 1,216 um against the coefficient SRAM
(G13n: 1,230 x 973), to spread the lanes' wiring over more of the central column.

========  ====================  ==============  ===============  ===========  =============
Run       Before repair (ns)    Placed WNS      TNS (ns)         HPWL (m)     Displacement
========  ====================  ==============  ===============  ===========  =============
G13n      -1.919                -0.355          -5.2 (28)        7.25         5.6 um
G14a      -5.795                -0.493          -31.0 (215)      10.34        27.9 um
========  ====================  ==============  ===============  ===========  =============

Displacement is the detailed placer's average. Global placement stopped at the band's overflow of
0.3 with the lanes spread over the larger band, and the detailed placer then moved cells five times
as far as in G13n, for 43% more wire. G14a misses the placed-slack goal (-0.42 ns) and was stopped
in the tree stage; the band stays at 0.50.

G13f: setup repair by sizing alone in every round
-------------------------------------------------

Flow of commit 2d0f8c8 on the guide's trial line (``flow/eco.tcl`` as at 8fefb7f, with the guide on the
setup repair of every round given ``-skip_buffering``, as the last round already was; the same file is
commit a895d34 on the main line), ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in G13's work
folder, from its routed database. Design repair, the residual electrical step and hold repair are as
before; only the setup repair makes no new buffer, so the cells it changes keep their nets and routes.

=======================================  ===============  ===============  ===============
Sign-off's extraction, slow corner       G13f             G13              run 9 (M10)
=======================================  ===============  ===============  ===============
Start of round 1 (routed database)       -0.911 / -37.3   -0.911 / -37.3   -0.712 / -4.20
After round 1                            -0.971 / -6.55   -1.330 / -17.1   -0.530 / -1.23
After round 2                            -0.205 / -1.06   stopped          -0.17 / -0.17
=======================================  ===============  ===============  ===============

Worst setup slack and TNS in ns. The first round's setup repair resized 333 cells and swapped pins on
132, and ended at -0.611 ns in its own view (G13: the same worst, with 153 new buffers); the second
resized 191 and swapped 125; the third resized 13 and swapped 16.

The ECO stage then ended (its third round's extraction read -0.197 ns), and ``make`` went on to the
sizing stage on the sign-off's extraction: -0.197 ns with 30 endpoints under the stage's +0.08 ns,
17 cells resized in its first round, 10 in its second, which began at -0.123 ns and ended at -0.123
ns in its own view with no move left on the worst endpoints, all in the normalizer's divider
(``u_normalizer/remainder_q[6]`` to ``[20]``, 20 endpoints under +0.08 ns, shortfall -1.23 ns; M10's
sizing began at -0.062 ns on one lane endpoint). The run was stopped in the second sizing round's
routing: G13f has no GDS or sign-off, since its setup slack would fail.

Verdict: repairing setup without new buffers is what lets the guided chip's ECO converge (-0.205 ns
after two rounds against G13's -1.330 after one), and the change is in ``flow/eco.tcl`` for the guide
alone (commit a895d34; with the guide off the repair's arguments are as before, so M10 stands). The
guided chip still ends 0.12 ns short, on the normalizer's divider. In G13's placement the normalizer's
20,654 cells lie further north and further spread than in run 9's (median at x 2,769, y 1,998 um
against 2,696, 1,881; tenth percentile of x at 661 um against 971), read from ``3_place.odb`` with a
short OpenROAD script (not committed); that this is what costs the divider its slack was not shown.
``PTX_LANE_GUIDE`` stays 0.
