First placement of ptx_top
==========================

The RTL of commit 05e185a (``LANES`` = 3) went through ``make place``: synthesis,
floorplan with the pad ring, SRAMs and grid, scan insertion and placement. The normalizer and the
accumulators changed a few minutes later, so this run predates them.

Synthesis
---------

Synthesis took 3 minutes. It gave 114,974 logic cells plus 8,505 buffers and ties, 1.51 mm2 of
standard cells and 9,873 flip-flops. That is 60% above the per-unit count in ``lanes.rst`` (71,907)
and above the 96,000 that the sign-off size check allows at the locked 64,000 cells.

======================  ===========  =============
Unit                    Cells        Area (um2)
======================  ===========  =============
Normalizer              23,207       271,391
Lane (each of 3)        17,723 to    192,665 to
                        18,441       199,565
Sequencer               14,202       212,785
Crossbar                9,375        98,735
Mixer                   8,549        90,341
CORDIC                  3,673        37,017
Registers               2,064        32,219
Accumulators            1,618        26,407
======================  ===========  =============

The flow maps adders with ORFS's Kogge-Stone carry network (``platforms/common/lcu_kogge_stone.v``)
and keeps every module, which is the likely reason for the difference. A synthesis without that map
has not been run yet. Yosys's generic ABC pass ran for over 37 minutes on the normalizer before it
was stopped, so ``SYNTH_ARGS = -noabc`` now leaves the mapping to the liberty ABC pass alone.

Floorplan
---------

At 1,100 um the core could not hold these cells, so the core height now follows the cell area. The
pads, SRAMs, channels and halos are placed as planned, and the bank columns still start 60 um above
the core's south edge.

=====================  ===========  ============
Quantity               Trial        This run
=====================  ===========  ============
Core height            1,100 um     1,637 um
Die                    3,700 x      3,700 x
                       1,810 um     2,350 um
Core area              3.28 mm2     4.89 mm2
Free area              1.59 mm2     3.21 mm2
Utilization, placed    (not run)    53.5%
=====================  ===========  ============

Placement
---------

Timing-driven global placement stopped inside the resizer, so placement is now driven by wire length
and routability::

    /usr/include/c++/14/bits/stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    12# gpl::TimingBase::executeTimingDriven(bool)

The lane guide (an inclusive region over the middle band) is off as well. With it, the lane region's
overflow stayed at 2.8211 from the first iteration to the 1,310th. The scan flops are rebuilt under
their own names after the guide is made, and they left the group, which may be the cause.
``scan.tcl`` now keeps their group, but the guide has not been tried again.

Global placement took 5 minutes, repair_design 7 and detailed placement 5.

Timing
------

Timing is read at the slow corner in func mode with ideal clocks, scan flops, clock gates, 5% derates
and 0.25 ns of setup uncertainty. Right after placement the worst paths run through chains of
``sg13g2_buf_1`` that repair_design built for the fanout limit of 8. One pass of ``repair_timing
-setup`` on the worst endpoints, run by hand, removed most of that.

==========================  =============  ===============
Figure                      Placed         One setup pass
==========================  =============  ===============
Worst setup slack           -9.62 ns       -1.04 ns
Total negative slack        -4,170 ns      -226 ns
Violating endpoints         3,567          824
==========================  =============  ===============

The goal at placement is -0.42 ns. The worst paths after the repair pass are single-cycle multipliers
and broadcast fanouts:

==================================================  ====================================  =======
Start                                               End                                   Slack
==================================================  ====================================  =======
``u_mixer/word_q_pass``                             ``u_mixer/product_cos[25]``           -1.04
``u_engine/gen_lane[1].u_lane/b0[5]``               ``.../u_lane/p0[44]``                 -1.01
``u_engine/u_sequencer/bc_comb_pair``               ``gen_lane[1].u_lane/comb[54]``       -0.97
``u_accum/snap_close``                              ``u_engine/u_sequencer/tok[0]``       -0.82
``u_engine/u_normalizer/m0_a_q[15]``                ``u_engine/u_normalizer/m0_p_q[47]``  -0.80
``u_engine/u_sequencer/bc_acc_pair``                ``gen_lane[2].u_lane/acc1[36]``       -0.79
``u_engine/u_bank_5/.../A_DOUT[47]`` (SRAM)         ``u_engine/u_bank_5/rdata[47]``       -0.76
``u_rst_engine/held`` (recovery)                    ``u_motion_tx/mo_clk`` (falling)      -0.36
==================================================  ====================================  =======

The SRAM read path misses by 0.67 to 0.76 ns with ideal clocks, so the banks' clocks will have to
lead their registers after the tree. The mo_clk divider is reset from a rising-edge synchronizer and
only gets half a cycle of recovery time.

Congestion
----------

The placer's routability mode ended at a weighted congestion of 1.27 with 15.8% of its tiles over
capacity. The empty scratch top showed 19%, so much of that comes from the pad ring and the SRAMs
rather than the logic. The congestion picture is a RUDY estimate in 20 um bins against the Metal2 to
Metal5 tracks after the 0.3 adjustment. Its worst bin is at 0.93, the 99th percentile at 0.70, and the
hot spots are the mouth of the west channel between banks 1 and 2 and the middle of the lanes.

.. image:: img/ptx_top_place.png

.. image:: img/ptx_top_congestion.png

Checks
------

The floorplan check (``scripts/check_floorplan.py`` with the arguments of ``make check-floorplan``)
passes on the placed database: pad order, SRAM orientation and channels, halos, utilization, grid
layers and the eight scan chains (9,873 flops, each on exactly one chain). With
``tests/cases/floorplan_bad`` read over the settings it fails, as ``make check-floorplan-bad``
expects, on port A's swapped clock and frame pads and on the upper banks at R180. ``signoff run
signoff/ptx_top.toml --early`` on the placed database gives SIGNOFF PARTIAL, with lock, sdc,
constrained and exceptions passed.

Not run yet: the tree, routing, a full TNS repair at placement and the crossing check, which needs
the final netlist. The ECO stage has never run on a routed database.
