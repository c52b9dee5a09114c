Run 11: the lane placement guide (G11, G11b, R11b, G12, G12b, M11p)
===================================================================

The lane guide had been off since run P1: with a guide region the global placer charged 2.04 mm2
of fixed area to the 1.11 mm2 region, took its free area as negative and diverged (trial G9 in
``route_9.rst``). Run 11 found the cause, worked round it in the flow, and placed the chip with the
guide twice. All runs: RTL and synthesis of run 9 (M10's netlist), 8 threads.

Cause
-----

The 2.04 mm2 is the area of the core's placement blockages: the hard blockages over the ten SRAMs
with their 20 um halos and the four soft blockages in the bank channels (2.075 mm2 in all, 2.04 within
the core, read from M10's floorplan database). The placer builds a site map for each region and
marks every blockage of the block in it, wherever the blockage lies, as a dummy fixed instance of that
region. Fixed instances, by contrast, are charged only to the region whose group holds them.

Work-round (``flow/keepout.tcl``)
---------------------------------

Only while global placement runs, and only when a guide region exists:

* before it (``flow/pre_global_place.tcl``), each blockage becomes locked instances of empty BLOCK
  masters covering the blockage less the SRAM that it surrounds (44 instances for 14 blockages);
  the masters are written to a LEF file and read with ``read_lef``. Masters made in the database
  alone crashed the placer's routability step (segmentation fault in
  ``sta::dbNetwork::libertyCell``, as the timing network had no cell for them);
* after it (``flow/post_global_place.tcl``), the blockages are made again from the instances' names,
  hard or soft as they were, the instances and their library go, the band is recorded on the block
  (property ``ptx_lane_guide``) and the region and its group are removed, before scan stitching.

The region is released after global placement because, kept, it made the legaliser fail on 1,725
buffers that repair_design had put inside the band (the band is a fence for cells outside its group,
and the resizer's buffers are not members). So the guide steers global placement only.

With the work-round the placer reads the region correctly (G11b)::

    [INFO GPL-0014] Region name: ptx_lanes.
    [INFO GPL-0015] Region area:                1087983.033 um^2
    [INFO GPL-0017] Fixed instances area:            0.000 um^2
    [INFO GPL-0019] Utilization:                    61.734 %

Trials
------

Slack is the flow's: setup at the slow corner before and after the placement repair
(``3_6_place_repair_timing``), then after global routing with its repair (``5_1_grt``).

======  ===============================  ===========  =========  ==========  ===========  ==========
Run     Guided cells, band               HPWL (gpl)   Before     Placed      Placed TNS   GR
======  ===============================  ===========  =========  ==========  ===========  ==========
P9/M10  none                             5.02 m       -2.320     -0.308      -1.7 (22)    -0.420
G11     lanes and crossbar, 1230x1015    7.06 m       -3.972     -0.731      -13.7 (288)  not run
G11b    lanes, 1230x884 um               6.04 m       -2.839     -0.432      -1.1 (26)    -0.628
======  ===============================  ===========  =========  ==========  ===========  ==========

The count in brackets is the number of failing endpoints after the repair. In G11b global routing
had no overflow, 10.62 m of wire against run 9's 9.63 m (24.5% of the resources used against
21.9%), and TNS -26.7 ns on 59 endpoints against -19.5 on 52.

What the paths show:

* G11 (lanes and crossbar, 49,008 cells, 0.687 mm2): the band is a fence for every other cell during
  global placement, and it reached to 75 um from the bank columns' halos. The bank read registers,
  which must sit within about 1.5 ns of the SRAM's output (6.84 ns from the clock in the flow's view
  at the slow corner, of the 8.33 ns period), were pushed round the band: ``u_bank_4/rdata[11]``
  ended 1.2 mm from its bank behind seven wire buffers (-0.731 ns). A normalizer path at the core's
  east edge came to -0.680 ns. Of the 306 endpoints that failed in a fresh timing of the placed
  database, 192 lie in the bank units (M10's placement: 22 of 40).
* G11b (lanes alone, 41,492 cells, 0.598 mm2): the crossbar and bank logic were free again and the
  placed TNS came out better than without the guide (-1.1 against -1.7 ns), but the worst path is
  still a bank read register (``u_bank_0/rdata[15]``, -0.432 ns). After global routing the worst
  paths lie inside the lanes in both runs, and the lanes packed into the band (61.7% with the
  placer's allowance for pins) come out worse: ``gen_lane[0]`` product, -0.628 ns, against
  ``gen_lane[0]`` acc3, -0.420 ns, without the guide.

Without the guide the placer already keeps the crossbar (94%) and one lane (94%) in the band and puts
the other two lanes north of the bank columns, near the coefficient SRAM that feeds them and the
normalizer (M10's global placement, measured against G11's band).

Flow without the guide unchanged (M11p)
---------------------------------------

``make place`` with the guide support in and ``PTX_LANE_GUIDE = 0`` (commit of this record) gave
M10's ``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_5_place_dp.odb`` and ``3_place.odb`` byte for
byte: with no region the hooks change nothing. The later stages of M10 were not run again; their
scripts are unchanged, but ``flow/config.mk``, one of their inputs, changed, so ``make`` will redo
them from the tree onwards.

The committed defaults give G11b: ``make place`` with ``PTX_LANE_GUIDE = 1`` and the committed
``PTX_LANE_GUIDE_CELLS`` and ``PTX_LANE_GUIDE_DENSITY`` gave G11b's ``3_place.odb`` byte for byte.

Checks
------

``make check-floorplan`` holds a guided placement to three items: the band recorded in the database,
the band between the bank columns, and at least 90% of the guided cells (with the buffers made in
their hierarchy) centred in the band. On G11b: 99.8% (42,374 of 42,461). With the guide off the items
print ``skip`` with the reason. ``make check-guide-bad`` (in CI) runs the check with
``tests/cases/guide_bad/config.mk``, which claims the guide, on the placement made without it; the
check fails both items (no band recorded; 0 of 42,426 cells in the band).

The scan-chain walk of the check followed at most six buffers between two flops; on G11's placement
the resizer left more on some long links, and the check reported 863 flops on no chain while the
flow's stitching report had all 12,981 on the eight chains. The walk now follows up to 40.

Verdict
-------

The guide now works in the tool, and neither form of it improves the chip: with the crossbar it costs
0.42 ns of placed slack, with the lanes alone 0.12 ns placed and 0.21 ns after global routing.
``PTX_LANE_GUIDE`` stays 0; M10 remains the design of record. Run G11b was carried on past global
routing in ``build/g11b``; what it reached is in the section below.

G11b routed (R11b) and its first ECO round
------------------------------------------

``make gds`` with the guide on (flow inputs of commit dd42945 with ``PTX_LANE_GUIDE = 1``, 8 threads)
carried G11b on: the tree, global routing (above) and detailed routing with 0 violations and 8.34 m of
wire (run 9: 7.45 m, so 12% more). The sign-off's extraction at the start of the first ECO
round then read:

=========================  ===============  ===============
Start of ECO round 1       R11b (guided)    R9 (M10's)
=========================  ===============  ===============
Worst setup slack          -1.878 ns        -0.712 ns
Setup TNS                  -117.6 ns        -4.20 ns
Failing endpoints          575              --
Worst hold slack           +0.021 ns        +0.069 ns
=========================  ===============  ===============

The round's repair reached +0.020 ns in its own view (E9a: -0.197), a view that judges the nets it
changes on a placement estimate (design review C10). OpenROAD then stopped with a segmentation fault
in ``grt::GlobalRouter::updateDirtyRoutes`` (incremental global routing, after 3,702 nets were
rerouted), and the run was left there: on the routed database the guided chip starts 1.17 ns behind
run 9, far more than any ECO round has closed on this design.

Bank registers in the channels (G12, G12b)
------------------------------------------

In M10's placement and in G11 and G11b the worst placed paths end on bank read registers that the
placer pulled towards the crossbar, as far as 1.2 mm from their SRAM, because the channels in front of
the SRAM pins are blockages for it. ``PTX_BANK_GUIDE = 1`` (environment only, in
``flow/floorplan.tcl``) adds a region per channel holding the 286 cells of its two banks' units
(``u_engine/u_bank_k``), released after global placement like the lane guide. Both trials ran on 4
threads from the floorplan on, with the flow inputs of commit dd42945 and this block.

======  ==========================  ===========  =========  ==========  ===========
Run     Guides                      HPWL (gpl)   Before     Placed      Placed TNS
======  ==========================  ===========  =========  ==========  ===========
G12     lanes and bank channels     8.50 m       -3.875     -0.363      -6.4 (28)
G12b    bank channels alone         --           --         --          --
======  ==========================  ===========  =========  ==========  ===========

* G12: the worst placed path moved from the banks to the normalizer
  (``u_normalizer/sign_sum_q[32]``, -0.363 ns against G11b's -0.432), but the wire length grew by
  41% over G11b's and the TNS by a factor of six; no gain over placement without guides (-0.308,
  TNS -1.7).
* G12b: global placement diverged (GPL-0323) and went back to its snapshot at an overflow of 0.25;
  the run was stopped in detailed placement.

The bank guide stays an unused trial option (off unless ``PTX_BANK_GUIDE`` is set). The commit that
adds it changes ``flow/floorplan.tcl`` by that block alone, which does nothing when the variable is
unset; M11p's byte-for-byte result was taken before it and not repeated.
