Run 16: the fixed move stage on the guided chip (G13i, G13j)
=============================================================

Run 15 (``guide_15.rst``) left the guided chip at G13f2 (-0.116 ns in the sign-off's extraction) and
a move stage whose first full run, G13h, had flipped three cells against their rows. Run 16 ran the
fixed stage (commit 57ca843; on the guide's trial line as commit db196f2, whose flow inputs differ
from it only in ``PTX_LANE_GUIDE = 1`` and in the GDS stage taking the move stage's result) on
G13f2's database, 8 threads, ``PTX_MOVE_CELLS=20`` in the environment, one round per make call.

G13i: one move round on G13f2
-----------------------------

``MOVE_ROUNDS=1 PTX_MOVE_CELLS=20 make move-rerun``, with ``6_final.odb`` restored from G13f2's
(``6_move_in.odb``, which G13h had copied from it; same MD5). 75 minutes from the extraction to the
end of the flow's final report.

* The extraction read -0.1155 ns, 18 endpoints under +0.05 ns, a shortfall of -0.901 ns: G13f2, as
  G13g and G13h read it.
* 29 moves of 20 cells, as G13h's in order and cells up to the sixteenth move (fanout10481 then
  took another place), with orientations now those of the rows the cells land in (logged as
  ``MX (was R0)`` and so on). 27 moves on lane 0's ``acc2[52]`` path, then ``acc0[52]``'s (one) and
  ``remainder_q[9]``'s (``_17226_``). The view after them read -0.0507 ns; 65 nets routed again, 0
  violations, no antenna violation; the flow's final report passed its supply check (``PSM-0040``
  on VDD and VSS), where G13h's had stopped.
* The sign-off's extraction and timing (``signoff run --only parasitics,slack``, 125 s each) read
  setup -0.0143 ns at the slow corner in func mode, on one endpoint (``remainder_q[8]``, from
  ``n2_q[39]``; TNS -0.0143 ns), every other mode and corner met, hold +0.083 ns.
* The path: ``n2_q[39]`` (``sdfrbpq_2``, the kit's largest) drives 265 fF (0.84 ns), the next
  ``nor2_2`` 171 fF to four loads (1.23 ns, slew 1.13 ns); with the capture clock 0.37 ns earlier than
  the launch clock (0.16 ns of it given back as reconvergence pessimism). In M10 the same endpoint
  had +0.77 ns.

The full sign-off of G13i
~~~~~~~~~~~~~~~~~~~~~~~~~

G13i's database was copied to a work folder of its own (``build`` of a second checkout of the
trial line), given its GDS there (``make gds-rerun``, 4 threads: merge, seal ring and fill in 7
minutes) and signed off with ``signoff run signoff/ptx_top.toml -j 6``, beside G13j, to learn
whether a guided, moved chip meets the rest of the sign-off:

* SIGNOFF FAIL after 6,895 s (DRC the last to end): 25 checks passed, 4 had nothing to judge
  (frozen, rebuilt, levels, faults); electrical, goals and routing open only under their rows in
  ``signoff/pending`` (spi_miso's 10.25 pF, the snapshot goal, the pad nets on TopMetal2), as in M10.
* Failed: ``slack`` (the -0.0143 ns above) and ``record``, which compares the figures with
  ``runs/signoff.csv`` (M10's): wire length 8.418e6 um against 7.604e6 um (10.7% more wire with the
  guide), and 10,787 excepted endpoints against 10,773.
* Passed, among the rest: LVS (26 of 26), DRC (every deck, density and the extra rules), antenna,
  drop (0.161%, 1.93 mV), power (141.6 mW at the typical corner on the workload, an estimate: M10
  139 mW), hold at every corner in both modes (+0.083 ns), shift mode setup +0.271 ns (M10 +0.416).

So the guided, moved chip met everything that M10 met but the last 0.014 ns of setup.

G13j: a second move round
-------------------------

The same call again on G13i's result (the stage's second round, as ``MOVE_ROUNDS=2`` would run it),
started at once.

* The extraction read -0.0143 ns, 5 endpoints under +0.05 ns, shortfall -0.135 ns.
* The view drifted at once, as in G13g: the first baseline on ``remainder_q[8]`` read -5.49 ns of
  shortfall where the extraction had read -0.135 ns, and the round went on to endpoints that only
  its view put under the margin. 23 moves of 20 cells, all in the normalizer, 0 to 45 um each: 12 on
  ``remainder_q[8]``'s path, 5 on ``[20]``'s, 2 on ``[2]``'s, 1 on ``[4]``'s, 2 on ``[12]``'s and 1 on
  ``[18]``'s (``remainder_q[9]`` given up without a move). The view read -0.3885 ns at the end (22
  endpoints under the margin in that view); 51 nets routed again, 0 violations, no antenna
  violation; the flow's final report passed its supply check. About 2 h from the extraction to the
  end of the moves, and 2 h 29 min to the end of the flow's report.
* The sign-off's extraction and timing of the result (``signoff run --only parasitics,slack``,
  147 s): every item passed, setup +0.0653 ns at the slow corner in func mode, hold +0.0831 ns.
  So the moves that the drifted view chose still shortened the divider's paths in the extraction,
  by 0.080 ns on the worst; the view's own figures say nothing of the outcome, which only the next
  extraction shows.

The GDS (``make gds-rerun``, 8 threads: merge, seal ring and fill in 7 minutes) and the full
sign-off with ``--record`` (``signoff run signoff/ptx_top.toml -j 10 --record``, 10 threads, about
2 h 10 min, DRC the last at 7,813 s) followed:

* SIGNOFF OPEN: 26 checks passed, 5 had nothing to judge (frozen, rebuilt, levels, faults, and
  record, which wrote its 15 figures to ``runs/signoff.csv``), and electrical, goals and routing are
  open only under their rows in ``signoff/pending``, as in M10.
* Setup +0.0653 ns (func, slow corner; ``remainder_q[8]`` from ``n2_q[39]``), +0.2715 ns in shift
  mode; hold +0.0831 ns (fast corner); LVS 26 of 26 (279,594 instances, 110,396 nets, 45 ports);
  DRC 0 markers; drop 0.161% (1.93 mV); power 141.6 mW (typical corner, an estimate); 8.418e6 um of
  wire. The excerpt is ``signoff_excerpt_g13j.rst`` (M10's is ``signoff_excerpt_m10.rst``).
* The own checks on G13j's work folder, each run with ``make`` there (its ``scripts/utilization.py``
  as fixed in commit 810570b): scan shift (8 chains, 12,981 flops), four-state reset, utilization
  53.9%, outline, signal layers (109,212 routed nets, none above Metal5), bank latency (8 banks of 5
  edges, no negative slack; ``bank_latency.rst`` rewritten from G13j) and current density (worst
  Metal1 rail at 0.18 of its limit) all passed.

Outcome
-------

* G13j is the design of record: the lane guide on, signed off at M10's level (SIGNOFF OPEN under
  the same three rows), with 10.7% more wire and 2.6 mW more power than M10 and 0.045 ns more setup
  slack.
* The flow now has the guide on (``PTX_LANE_GUIDE = 1``) and the move stage in the chain to the GDS
  (two rounds, at most 20 cells each; commit 864ebda, whose flow inputs equal the trial line's but
  for comments and the move stage's default, which G13i and G13j were given in the environment).
* Not done: ``make signoff`` from an empty build folder at that commit in one go; G13j's stages after
  G13's routing ran one by one through the ``*-rerun`` targets on the database that the stage before
  had left. The move stage's view still drifts (``flow/moving.tcl``); a consistent view (each
  rejected cell's nets given back their extracted values) is the next step for it.
* Found on the way: the utilization check had stopped with a TypeError since commit dd42945 (a new
  argument of the floorplan check's fact reader), so ``make signoff``'s own checks would have failed
  there; fixed in commit 810570b and run on G13j, bad case rejected.
