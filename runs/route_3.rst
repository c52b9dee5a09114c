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

Sign-off of the routed chip
---------------------------

After the antenna round the router ended with no violation and the antenna check with none. The
fill cells, the final report (extraction, 1.82% drop in the flow's own analysis), the flow's GDS and
``make gds-finish`` (seal ring, metal, Activ and GatPoly fill, 8.6 minutes) followed. The sign-off
ran in three groups side by side. The timing figures, on its own extraction:

============================  ===========  ==========================================================
Item                          Slack (ns)   Worst path
============================  ===========  ==========================================================
setup, func, slow             -1.25        ``u_mixer/table_phase[26]`` to ``u_mixer/look_cos[6]``
setup, typical and fast       met
setup, shift, slow            met
hold, func and shift, fast    -0.029       ``u_motion_tx/buffer[56]`` to ``u_rst_accum_b/meta`` (SCD)
============================  ===========  ==========================================================

Of the setup misses (420 endpoints, TNS -137 ns) the worst ones are the mixer's table read, in which
the table's block was driven through chains of ``sg13g2_buf_1`` fanout buffers (1.5 ns before the
first gate), the crossbar's bank select into the banks' write data (-1.02 ns), the lanes' partial
products (-0.96 ns) and ``mo_data[3]`` (-0.92 ns). The flow's repair had worked on its own worst
endpoint only, in its own mode, and never reached these. Slew (530 pins) and capacitance (306 pins)
limits are broken at the slow corner. Placement, macros, grid, antenna, corners, parasitics and power
passed, and so did lock, design, size, structure, equivalence, bench and coverage. The crossings check
failed three entries that named signals which are not crossings, which the configuration now drops.
DRC, LVS and the remaining checks were still running when this record was written.
