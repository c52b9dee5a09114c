Third placement (P3) and the tree (C3)
======================================

Commit 62dab17 carries the pipelined RTL: three
stages in the lanes' multipliers, split normalizer products with the square root and divider at one
bit a cycle, the mixer's two-stage lookup with one sine table, and the floorplan fix of run F1
(150 um bank channels with soft blockages). The core was raised to 1,775 um for the larger cell area,
so the die is 3,700 x 2,485 um. Floorplan and placement ran with the constraints just before that
commit, which lack only the scan-out bound below. It takes effect once the chains are stitched, so
the repair after placement, the first stage that sees the chains, ran with it.

Synthesis
---------

``make cells`` counts 94,813 logic cells and 16,297 buffers and ties, and the sign-off's size check
counts the same netlist against its bar of 96,000. The first synthesis of the pipelined RTL had
97,660, over the bar: the mixer's rework had put in a second copy of the sine table, and the flow
keeps every module as its own block, so each copy built both of its outputs. One table now serves the
cosine and the sine.

Placement and repair
--------------------

Right after detailed placement the worst setup slack at the slow corner was -4.69 ns on 860
endpoints, against -9.26 ns on 3,340 in P2. The flow's setup repair then took it to -0.67 ns:

=============================  ===========  ===========  ===========  ==========
Stage                          WNS (ns)     TNS (ns)     Endpoints    Run
=============================  ===========  ===========  ===========  ==========
P2, after repair               -4.47        -3,612       --           P2
P3, before repair              -4.69        -722         860          P3
P3, after repair               -0.67        -125         494          P3
After the tree and repair      -0.77        -48          174          C3
=============================  ===========  ===========  ===========  ==========

The figures are the flow's own, with placement parasitics, in its mode with ``scan_en`` and
``test_mode`` free. The remaining paths are the multipliers' first stages: the normalizer's 8x32
partial products (``m0_low_q``, ``m0_high_q``) and the lanes' 16x8 partial products (``part_hh``,
``part_lh``). The goal at placement, -0.42 ns, is missed by 0.25 ns.

The first repair after the tree stopped at once. Its worst endpoint was ``mo_data[0]`` at -1.70 ns,
which the repair cannot change: the tail of a core_clk scan chain reaches that pin through the
scan-out mux from wherever the chain ends, and with ``scan_en`` free the flow held it to the motion
port's budget. The repair works on the worst endpoint only (``TNS_END_PERCENT = 0``), so nothing else
was repaired. The flow now bounds the core_clk chains' scan-out by the 40 ns shift period, as it
already did for the other chains, and the second repair went to work on the real paths.

Static timing of the tree's database in func mode (2 threads, placement parasitics) also showed that
``sa_data[k]`` reaches the chain heads' scan inputs in core_clk and is held there to the sample
port's crossing bound. With ``scan_en`` low that path does not exist, so ``flow/modes.sdc`` makes it
false in func mode for sign-off, and shift mode times it.

Checks on this placement
------------------------

========================  ================================================================
Check                     Result
========================  ================================================================
``make early``            lock, sdc, constrained, exceptions passed
``make check-floorplan``  passed (12,726 flops on eight chains)
``make utilization``      52.9% (band 50 to 54%); 52% needs a core of 2,989 x 1,794 um
``make scan-shift``       eight chains, every bit at its ``mo_data`` pin after the chain's length
``make xcheck``           every output known from the first core cycle after reset
========================  ================================================================

The placement picture is ``img/ptx_top_place.png``. The channels between the banks are now empty
but for the bank-side registers along their edges.
