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
7751ae2. OpenROAD's issue tracker has the same error after global routing on other designs
("RSZ-0074 after CUGR global routing", OpenROAD-flow-scripts issue 4309, where guides missed pins).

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
