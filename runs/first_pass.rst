First pass beyond placement (F1)
================================

The placed database of P2 (commit f163b4b, core 2,989 x 1,637 um, 100 um bank channels) was taken
through the clock tree and global routing with the hooks of commit ad6a4bb, to find the traps of the
later stages before the reworked RTL was placed. Its setup slack (-4.47 ns at placement) was known to
miss, so the tree stage repaired hold only (``PTX_CTS_REPAIR=hold``) and global routing skipped its
incremental repair.

Clock tree
----------

The tree builder made one tree per clock root and gate: 7,210 register sinks on the free core_clk
branch, three lane branches of 792 sinks behind their clock gates, 64 motion buffer registers, the
FIFO entries behind their gates, and a separate tree of 15 SRAM clock pins. With clusters of 8 and a
buffer every 100 um, the arrival at the slow corner with placement parasitics was:

=========================  =========  ==========  ==========  ==========
Sinks                      Count      Min (ns)    Mean (ns)   Max (ns)
=========================  =========  ==========  ==========  ==========
core_clk registers         9,661      2.21        3.90        4.19
core_clk SRAM clock pins   11         2.21                    2.44
sa_clk registers           354        1.37        1.70        1.78
sb_clk registers           354        1.27        1.57        1.69
spi_sclk registers         95         1.03        1.32
=========================  =========  ==========  ==========  ==========

Nine in ten core_clk registers lie within 0.25 ns of each other. The SRAMs' macro tree is not balanced
against the registers, so the banks are clocked about 1.5 ns ahead of their bank-side registers. We
keep that on purpose: the SRAM's clock-to-output is 6.42 to 6.56 ns at the slow corner, which leaves
the read stage almost nothing on a balanced tree, while the address and write data arrive with
several nanoseconds to spare and gain hold margin from the early clock. At the fast corner the access
takes 2.35 ns, more than the early clock takes away. Hold repair added 502 buffers.

Global routing
--------------

The first attempt used capacity reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. Overflow fell to 56 after 20 rounds and then grew again to 1,921 after 25:

::

    violation type: Horizontal congestion
        srcs: net:u_engine/gen_lane\[0\].u_lane/read_data\[58\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1065.6000, 1281.6000) - (1072.8000, 1288.8000) on Layer -

Nearly all markers lay at x = 1,000 to 1,100 um and 2,500 to 2,600 um, the inner ends of the bank
channels, and on bank nets (``bank_rdata``, ``bank_wdata``, ``bank_addr``). Every bus of a bank pair
leaves its channel there on the horizontal layers, Metal3 and Metal5, into logic that the placer had
packed up to the channel's mouth and into the channel itself. The second attempt kept more of those
two layers (0.3 on Metal3, 0.1 on Metal5) and ended its 30 rounds with 85 overflowing edges, all
local:

=========  =========  =========  ==========  ==============
Layer      Resource   Demand     Usage       Overflow
=========  =========  =========  ==========  ==============
Metal2     471,446    185,515    39.35%      0
Metal3     1,112,606  460,815    41.42%      26
Metal4     1,163,004  200,847    17.27%      13
Metal5     1,485,103  263,134    17.72%      46
=========  =========  =========  ==========  ==============

The stock stage then stopped in its incremental re-route (GRT-0116), which has no way to allow the
remaining congestion, so F1 continued with a global routing script of its own that writes the guides
for detailed routing.

The fix went into the floorplan for the next run rather than into routing settings: channels of
150 um instead of 100 um, with soft placement blockages that keep them free of logic other than
buffers. The pin access step alone took 7.5 to 10 minutes on 124,939 instances.

Detailed routing
----------------

With the guides of that script, detailed routing on 8 threads took 1 h 3 min (7 h 36 min of CPU,
6.5 GB) and ended with no violation. The 85 overflowing edges of global routing did not matter to it.
The antenna check afterwards found 362 violations, because the script had left out the repair that
the stock stage runs after global routing:

::

    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 07:36:05, elapsed time = 01:02:37, memory = 5826.46 (MB)
    [INFO GRT-0012] Found 362 antenna violations.

The first repair round started the router's pin access again (about ten minutes at this size). F1 was
stopped there, since the run of the reworked RTL had reached detailed routing with the repair done
after global routing, and the machine was needed for it. F1 therefore has no GDS and no sign-off.

Not checked in this run: setup timing after the tree (not repaired on purpose), antenna repair after
detailed routing, and everything after it.
