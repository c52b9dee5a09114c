Clock trees of G13j
===================

``make clock-tree`` reads G13j's routed database with the sign-off's SPEF of one corner and the
func-mode constraints, one openroad session per corner, and reports each pad clock's insertion delay
from its port to the register clock pins. The SRAM clock pins are reported apart, because their
branch is kept early on purpose (see the specification's clock trees). Delays are nominal, with the
SDC's 5% derates taken out. The SRAM views at the fast corner are the kit's -55 C ones.

The run took 45 s at the slow corner and 50 s at the fast corner with two threads.

=============================  ========  =========  =========  =========  =========
Sinks                          Corner    Min ns     Max ns     Mean ns    Skew ns
=============================  ========  =========  =========  =========  =========
core_clk, 12,178 registers     slow      2.423      4.073      3.280      1.650
core_clk, 10 SRAMs (11 pins)   slow      1.737      1.896      1.791      0.159
sa_clk, 354 registers          slow      1.110      1.509      1.392      0.400
sb_clk, 354 registers          slow      1.155      1.519      1.417      0.364
spi_sclk, 95 registers         slow      0.862      1.563      0.877      0.702
core_clk, 12,178 registers     fast      1.043      1.837      1.453      0.794
core_clk, 10 SRAMs (11 pins)   fast      0.753      0.867      0.794      0.114
sa_clk, 354 registers          fast      0.462      0.636      0.584      0.174
sb_clk, 354 registers          fast      0.497      0.647      0.605      0.151
spi_sclk, 95 registers         fast      0.357      0.651      0.366      0.294
=============================  ========  =========  =========  =========  =========

On the 28,054 core_clk paths between registers (the worst setup path into each endpoint), the
largest clock skew is 0.915 ns at the slow corner, in both directions, between the motion buffer
and the normalizer's ``sample_bytes`` registers. At the fast corner the capture clock is at most
0.441 ns later than the launch clock and at most 0.464 ns earlier.

::

  clock_tree slow core_clk registers 12178 insertion min 2.423 max 4.073 mean 3.280 skew 1.650 ns, buffers 10 to 22
  clock_tree slow core_clk registers earliest u_motion_tx/buffer[44]$_DFF_P_/CLK, latest u_motion_tx/mo_clk$_DFF_NN0_/CLK
  clock_tree slow core_clk srams 10 (11 pins) insertion min 1.737 max 1.896 mean 1.791 skew 0.159 ns, buffers 7 to 7
  clock_tree fast core_clk registers 12178 insertion min 1.043 max 1.837 mean 1.453 skew 0.794 ns, buffers 10 to 22

The sign-off's clock_skew_ns of 1.648 ns is the same spread as the 1.650 ns above. Its sinks are the
12,981 flop clock pins without the SRAMs, and at the slow corner its core_clk range runs from the
motion buffer registers (2.398 ns) to the mo_clk divider behind its inverter (4.045 ns). The SRAM
branch does not enter it, and with the SRAM pins the spread would be 2.34 ns. The sign-off takes
each pin's arrival midway between its derated early and late figures, which puts it within 0.03 ns
of the nominal delays here. After the divider, its latest sinks are bank 7's registers at 3.82 ns.

The bad cases of ``make clock-tree-bad`` were run on G13j: constraints without core_clk are rejected
("the constraints define no clock core_clk"), and so is the placed database 3_place.odb, in which
12,990 of 12,992 register clock pins see no clock buffer. The typical corner was not run, and the
pair skew was taken from setup paths only, not from hold paths.
