Integration notes
=================

Seriema-PTX takes two 100 MHz sample ports from the digitizers, a 120 MHz core clock and an SPI
host, and sends 8-byte motion samples on a forwarded 60 MHz port with a cardiac trigger and a
respiratory gate. The die is 3.700 x 2.508 mm with 57 pads, and the part keeps the previous
generation's 64-lead QFN and board. Ports and registers are in :doc:`interface`, and the figures
below come from run C23 (``make signoff`` from an empty build folder at commit bc45ef7, whose figures
equal those of run C22 at 6175774) unless they name another run.

Clocks
------

The four pad clocks are asynchronous to one another, and every crossing inside the chip is
synchronized, so the board need not relate their phases. mo_clk is made on the chip and leaves with
the motion port.

========  ===========================================  ==============  ===============
Clock     Source                                       Functional      Shift mode
========  ===========================================  ==============  ===============
core_clk  pad ``core_clk``                             120 MHz         25 MHz
sa_clk    pad ``sa_clk``, forwarded with port A        100 MHz         25 MHz
sb_clk    pad ``sb_clk``, forwarded with port B        100 MHz         25 MHz
spi_sclk  pad ``spi_sclk``, from the SPI host          up to 20 MHz    25 MHz
mo_clk    core_clk divided by 2, forwarded on          60 MHz          none, an output
          ``mo_clk``                                                   timed to core_clk
========  ===========================================  ==============  ===============

The constraints allow 0.25 ns of setup and 0.05 ns of hold uncertainty on every clock. mo_clk toggles on
the falling edge of core_clk, and the motion data change on a rising core_clk edge half way through
mo_clk's high phase, so they lead the capturing mo_clk edge by 12.5 ns at the chip.

Resets
------

``rst_n`` asserts asynchronously and is released in core_clk, sa_clk and sb_clk through a
synchronizer in each, so a domain leaves reset on its own clock's edges. The other three resets
are bits of CONTROL, written over SPI.

==============  ===========  =================================================================
Reset           Minimum      After release
==============  ===========  =================================================================
``rst_n``       100 ns       a sample byte is sure to be taken from the third rising edge of
                             its port's clock, an SPI transfer from 100 ns after ``rst_n``
                             rises; the clear pass then takes 600 core cycles
port A reset    40 ns        the port waits for the next byte with ``frame`` high, then for
(CONTROL.4)                  alignment
port B reset    40 ns        as port A
(CONTROL.5)
engine reset    40 ns        the clear pass takes 600 core cycles, and windows that close in
(CONTROL.6)                  it are skipped
==============  ===========  =================================================================

A CONTROL reset bit is always held longer than its minimum, because one SPI write takes 40 SCLK
periods.

Board loads
-----------

The specification's limits drive every input from the kit's ``sg13g2_buf_4`` and load the outputs
as below. The kit characterizes its tri-state pad up to 10 pF at its pin, and spi_miso drives one
host input, so its trace and that input must stay within 8 pF.

===================================================  ======  ==============================
Outputs                                              Load    Pad cell
===================================================  ======  ==============================
``mo_clk``, ``mo_valid``, ``mo_data[7:0]``           10 pF   ``sg13g2_IOPadOut16mA``
``mo_cardiac_trig``, ``mo_resp_gate``                10 pF   ``sg13g2_IOPadOut16mA``
``irq_n``                                            10 pF   ``sg13g2_IOPadOut16mA``
``spi_miso``                                         8 pF    ``sg13g2_IOPadTriOut16mA``
===================================================  ======  ==============================

spi_miso floats while ``spi_cs_n`` is high. The input pads have no pull resistors, so the board
ties ``test_mode`` and ``scan_en`` low in normal operation.

Port timing
-----------

Every budget is taken at the chip's pins against its clock's edge at the clock pin, so board skew
between clock and data counts against it.

======================================  ========  =======  ======  =====  =====  ============================
Ports                                   Clock     Edge     Delay   Max    Min    At the pins
======================================  ========  =======  ======  =====  =====  ============================
``sa_frame``, ``sa_data[7:0]``          sa_clk    rising   input   4.5    1.0    data change 1.0 to 4.5 ns
                                                                                 after the edge
``sb_frame``, ``sb_data[7:0]``          sb_clk    rising   input   4.5    1.0    as port A
``spi_cs_n``, ``spi_mosi``              spi_sclk  falling  input   10.0   0.0    data change 0 to 10 ns
                                                                                 after the edge
``spi_miso``                            spi_sclk  rising   output  10.0   0.0    the host may take 10 ns of
                                                                                 setup and 0 ns of hold
``mo_valid``, ``mo_data[7:0]``,         mo_clk    rising   output  7.5    -1.0   the receiver may take 7.5 ns
``mo_cardiac_trig``, ``mo_resp_gate``                                            of setup and 1.0 ns of hold
======================================  ========  =======  ======  =====  =====  ============================

Delays are in ns. The SPI host changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge and samples
spi_miso on the rising one. ``spi_cs_n`` stays high for at least 50 ns between transfers, and
``spi_sclk`` is low while ``spi_cs_n`` changes. ``irq_n`` is a level with no board budget and
settles within two core periods of its clock edge. ``rst_n`` is asynchronous.

Against the motion port's budget the data keep 5.0 ns of setup and 3.2 ns of hold before the
mismatch of their output pads, since mo_clk and the data leave through the same kind of pad cell.

Scan
----

Scan is full, with eight chains of one clock domain each, so no chain needs a lockup latch. In
shift mode ``test_mode`` and ``scan_en`` are high, every pad clock runs at 25 MHz, and every
internal reset follows ``rst_n`` directly. Chain k enters on ``sa_data[k]`` and leaves on
``mo_data[k]``. The lengths are those of run C23 (``make scan-shift``).

=====  ========  ======  ===============  ===============
Chain  Clock     Flops   Scan input       Scan output
=====  ========  ======  ===============  ===============
0      core_clk  2,465   ``sa_data[0]``   ``mo_data[0]``
1      core_clk  2,465   ``sa_data[1]``   ``mo_data[1]``
2      core_clk  2,465   ``sa_data[2]``   ``mo_data[2]``
3      core_clk  2,465   ``sa_data[3]``   ``mo_data[3]``
4      core_clk  2,465   ``sa_data[4]``   ``mo_data[4]``
5      sa_clk    354     ``sa_data[5]``   ``mo_data[5]``
6      sb_clk    354     ``sa_data[6]``   ``mo_data[6]``
7      spi_sclk  95      ``sa_data[7]``   ``mo_data[7]``
=====  ========  ======  ===============  ===============

A full load takes 2,465 shifts, about 99 us at 25 MHz. In shift mode the tester's inputs are timed
with 10 ns maximum and 0 ns minimum input delay against each chain's clock, and the scan outputs
with the same output delays. ``make scan-shift`` shifts every chain of the routed netlist.

Supplies, drop and power
------------------------

=======  =====  ============================  ==========================
Supply   Pads   Edges                         Slow, typical, fast
=======  =====  ============================  ==========================
VDD      4      south 2, east 1, west 1       1.08, 1.20, 1.32 V (core)
VSS      4      south 2, east 1, west 1       ground
IOVDD    4      south 2, east 1, north 1      3.0, 3.3, 3.6 V (pads)
IOVSS    4      south 2, east 1, north 1      ground
=======  =====  ============================  ==========================

The sign-off of run C23 measured the static drop and the power below. Both are estimates, because
they rest on the typical corner's data only, the SRAMs' included.

=================  ====================================================================
Figure             C23
=================  ====================================================================
Static drop        0.15% (1.76 mV) on VSS, the worse rail, and 0.14% (1.63 mV) on VDD,
                   against a limit of 3%; the pads' own current is left out and IOVDD
                   and IOVSS are not analysed
Power              139.9 mW on the workload run at the typical corner (1.20 V, 25 °C),
                   of which 63.1 mW in the clock network, 3.4 mW in the SRAMs and 7.6 mW
                   in the pad cells; glitch power is left out
=================  ====================================================================

Package
-------

The pad list maps every pad to a lead of the 64-lead QFN in the pads' own counter-clockwise order,
so no bond wires cross, and down-bonds VSS and IOVSS pads to the exposed paddle where the leads run
short. It is generated from the routed database by ``make pad-list`` into :doc:`pad_list`, which
also states the package that it assumes.

The die need not sit in the middle of the paddle, so the script also chooses its position. It tries
every position north and south of the centre that keeps 0.20 mm of paddle around the die, and it
takes the one with the fewest pads without a lead, then the fewest wires beyond the assumed limits
(5.0 mm and 45°). On C23, as on C22, C19, C18 and G13j, that is 1.546 mm north of the paddle's centre, the end of the range. The
die's south edge then lies above more of the west and east leads, so fewer south pads go without a
lead, but the wires to the south corners get longer and steeper.

==========================  ===================  =======================  ============
Die centre                  Pads without a lead  Wires beyond the limits  Longest wire
==========================  ===================  =======================  ============
centred on the paddle       8                    10                       4.26 mm
1.546 mm north (proposed)   2                    20                       5.47 mm
==========================  ===================  =======================  ============

At the proposed position ``sa_data[0]`` and ``mo_data[7]`` find no lead. More down-bonds would not
help, because the other ground pads sit on the west, east and north edges, and their leads are out
of reach of the south pads. :doc:`pad_list` lists the wires beyond the limits. ``make pad-list
PAD_DIE_OFFSET=MM`` places the die at a given position instead, and ``PAD_LEADS=FILE`` checks a
given lead assignment in the same way.

The down-bonds join VSS and IOVSS on the paddle, so the board ties the paddle to ground.

Hand-off
--------

``make views`` writes the views below into ``build/views/``, and ``make views-check`` reads each of
them back.

=================================  ======================================================
File                               Content
=================================  ======================================================
``ptx_top.gds``                    layout with seal ring and density fill
``ptx_top.v``                      flat netlist, pads and SRAMs as instances
``ptx_top_func.sdc``               constraints in functional mode
``ptx_top_shift.sdc``              constraints in shift mode
``ptx_top_slow_1p08V_125C.spef``   parasitics at the slow corner
``ptx_top_typ_1p20V_25C.spef``     parasitics at the typical corner
``ptx_top_fast_1p32V_m40C.spef``   parasitics at the fast corner
``ptx_top.lef``                    abstract
``ptx_top_slow_1p08V_125C.lib``    port timing model at the slow corner
``ptx_top_typ_1p20V_25C.lib``      port timing model at the typical corner
``ptx_top_fast_1p32V_m40C.lib``    port timing model at the fast corner
=================================  ======================================================

The netlist, the LEF and the models are written from the sign-off's own copy of the routed
database, whose net names match its SPEF. The netlist has no supply pins and no fill or I/O filler
cells, and keeps the supply pads, bond pads and antenna diodes. The SDC files are the sign-off's
constraints in ns and pF, and their generator stops unless they equal the sign-off's own
``effective.sdc``. In the LEF every signal pin is its 70 um bond pad on TopMetal2, and VDD and VSS
carry the core grid's straps.

The Liberty models give the 41 signal ports in functional mode for ideal pad edges and no derates,
so the user adds the board's drive and the 5% derates. They hold only late delays, so hold at the
board reads optimistic and needs its own margin (up to 2.6 ns on spi_miso through spi_cs_n on G13j).
The model does not carry mo_clk, so the motion port is timed against core_clk. Nor does it carry
the ``set_max_delay`` bounds on inputs, which end inside the chip and which the sign-off meets:
rst_n's, spi_cs_n's into the core's synchronizer that arms the SPI slave, and those of the scan
inputs on ``sa_data`` in functional mode. Its own arcs on those paths read more slack than the
bounds (up to 3.8 ns at the slow corner on run C23), so the board has nothing to time on them.
``make views-check`` compares each model with the full design at the same corner within 10 ps on
the port checks that it can carry, spi_cs_n's setup and hold to spi_sclk among them, and reports
the bounds without judging them.

Two notes go with the views. ``runs/bank_latency.rst`` gives every bank's access path of five
edges with its setup and hold slack after routing (``make bank-latency``), and :doc:`pad_list`
gives the pads, leads and bond wires (``make pad-list``).

Open items
----------

* The package fit is open with the customer. No die position that the script tries on the assumed
  package bonds every pad within the assumed limits. The best leaves 2 pads without a lead and 20
  wires beyond the limits.
* The die position (1.546 mm north of the paddle's centre) and the four down-bonds of the south VSS
  and IOVSS pads are proposals, and the customer's package, assembly and board must allow them.
* The old pinout's lead numbers are not known, so the leads in :doc:`pad_list` are a proposal.
* The chip's sign-off status is given in the README.
