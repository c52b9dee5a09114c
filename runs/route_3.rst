Routing of P3 (G3, R3)
======================

The placement and tree of ``placement_3.rst`` (commit 62dab17) went through ``make gds`` on 8 threads.

Global routing
--------------

With the 150 um channels and their soft blockages, the overflow that had stopped F1 was gone after
15 rounds, and the final report has none:

=========  =========  =========  ==========  ==============
Layer      Resource   Demand     Usage       Overflow
=========  =========  =========  ==========  ==============
Metal2     512,285    212,598    41.50%      0
Metal3     1,208,800  480,344    39.74%      0
Metal4     1,258,849  217,112    17.25%      0
Metal5     1,613,424  241,146    14.95%      0
=========  =========  =========  ==========  ==============

The stage took 32 minutes: 7.5 for pin access, about 8 for routing, 12 for setup repair. With
global-routing parasitics the repair took the worst slack from -1.66 ns to -0.87 ns (TNS -315 to
-192 ns), again on the normalizer's and the lanes' first multiplier stages, and 70 hold buffers
went in. Antenna repair found 446 violations and ended with none after several rounds of diodes.

Detailed routing
----------------

The router took 1 h 2 min (7 h 46 min of CPU, 6.9 GB) to reach no violation:

=========  ===========
Iteration  Violations
=========  ===========
0          37,900
1          9,928
2          9,326
3          144
4          2
5          0
=========  ===========

Most of the violations of the first rounds were Metal2 spacing and shorts (4,746 and 3,135 of 9,326
after the second round), which is the layer with the largest capacity reduction. The antenna check
after routing found 61 violations, so the stock stage added diodes and routed again, starting from
pin access.
