Interface
=========

This page gives what is seen at the pins and in the registers of Seriema-PTX, fully enough to
verify the chip from outside. The arithmetic behind the motion values is in :doc:`specification`.

Ports
-----

Every signal port has its own pad cell. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA`` and ``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``.

==================  ===  =====  ========  ===========================================================
Port                Dir  Width  Clock     Function
==================  ===  =====  ========  ===========================================================
sa_clk              in   1      own       port A forwarded sample clock, 100 MHz
sa_frame            in   1      sa_clk    high on the first byte of a frame
sa_data             in   8      sa_clk    port A sample bytes; scan inputs in shift mode
sb_clk              in   1      own       port B forwarded sample clock, 100 MHz
sb_frame            in   1      sb_clk    high on the first byte of a frame
sb_data             in   8      sb_clk    port B sample bytes
mo_clk              out  1      core/2    forwarded motion clock, 60 MHz
mo_valid            out  1      mo_clk    high for the 8 bytes of a motion sample
mo_data             out  8      mo_clk    motion sample bytes; scan outputs in shift mode
mo_cardiac_trig     out  1      mo_clk    high for the 8 bytes of a sample whose trigger bit is set
mo_resp_gate        out  1      mo_clk    respiratory gate, changes with the first byte of a sample
spi_sclk            in   1      own       SPI clock, mode 0, up to 20 MHz
spi_cs_n            in   1      spi_sclk  SPI chip select, low active
spi_mosi            in   1      spi_sclk  SPI data in
spi_miso            out  1      spi_sclk  SPI data out, high-impedance while spi_cs_n is high
irq_n               out  1      core_clk  interrupt, low active (level)
core_clk            in   1      own       core clock, 120 MHz
rst_n               in   1      async     chip reset, low active
test_mode           in   1      static    test mode, low in normal operation
scan_en             in   1      static    scan shift enable, low in normal operation
==================  ===  =====  ========  ===========================================================

There are 41 signal pads and 16 supply pads (4 VDD, 4 VSS, 4 IOVDD, 4 IOVSS). The pad order is in
:doc:`specification`.

Sample ports
------------

A port carries one byte per rising edge of its clock at 100 MHz, with no gaps. A frame is 64 bytes,
one per sample time of 640 ns, and ``frame`` is high on its first byte. Byte ``4k`` to ``4k + 3``
hold coil k (0 to 15) as I[15:8], I[7:0], Q[15:8], Q[7:0]. Port A carries coils 0 to 15 of the chip
and port B coils 16 to 31.

The receiver starts a frame at every byte with ``frame`` high, even inside a frame, and then drops
the partial frame's remaining coils, the coil in progress included. Bytes before the first ``frame``
are ignored. A coil whose last byte is taken on the last rising edge before the port's clock stops
reaches the core after the clock's next rising edge. Setup and hold at
the pins are 4.5 ns maximum and 1.0 ns minimum input delay against the port's own clock.

Motion port
-----------

A motion sample is 8 bytes sent on 8 consecutive mo_clk cycles with ``mo_valid`` high, most
significant byte first. The receiver takes each byte on the rising edge of mo_clk. Outside a sample
``mo_valid`` is low and ``mo_data`` is 0.

=====  ========================================================================================
Bytes  Content
=====  ========================================================================================
0-1    snapshot number (16 bits)
2-3    cardiac value out_c (signed 16 bits)
4-5    respiratory value out_r (signed 16 bits)
6-7    status, bit 15 first (table below)
=====  ========================================================================================

===  ==================================================================================
Bit  Status
===  ==================================================================================
15   port A valid: port A was aligned for the whole window
14   port B valid
13   cardiac vector valid: the normalization did not fall back to a unit vector
12   respiratory vector valid
11   polarity bit ``pol`` used for this sample
10   cardiac trigger
9    respiratory gate
8    overrun: at least one window was skipped since the previous snapshot closed
7    history saturation in this snapshot
6    power-step saturation in this snapshot
5    slip: a frame was dropped by either port since the previous snapshot closed
4:0  zero
===  ==================================================================================

``mo_cardiac_trig`` is high for the 8 bytes of a sample whose trigger bit is set. ``mo_resp_gate``
takes the sample's gate bit with its first byte and holds it until the next sample. Both are low
after reset.

The data, ``mo_valid``, ``mo_cardiac_trig`` and ``mo_resp_gate`` change on a rising core_clk edge
half way through mo_clk's high phase. An engine reset clears them on the first such edge while it is
set, and only ``rst_n`` clears them at once.
Against mo_clk at the pins the output delay budget is 7.5 ns maximum and -1.0 ns minimum, into 10 pF.

SPI
---

The SPI slave works in mode 0 (clock idle low, data taken on the rising edge, changed on the falling
edge) at up to 20 MHz. A transfer starts with ``spi_cs_n`` falling and sends, most significant bit
first:

* Write: a command byte with bit 7 clear and the register address in bits 6:0, then 32 data bits.
* Read: a command byte with bit 7 set and the address, then a turnaround byte, during which the read
  crosses to the core, then 32 data bits on ``spi_miso``.

``spi_miso`` leaves high impedance within two spi_sclk periods after ``spi_cs_n`` falls, is driven
low until the data bits, and carries the data bits from the falling edge that follows the last
turnaround bit. The master takes it only in the data phase. It is high-impedance while ``spi_cs_n`` is high. A write
takes effect in the core within 5 core cycles after the rising edge of its last data bit. A transfer
that ends before its last data bit has no effect, and bits after it are ignored.

``spi_cs_n`` high resets only the bit counter and the shift register. The write request toggle and
the held address and data are reset by ``rst_n`` alone, so a master may raise ``spi_cs_n`` 25 ns
after the last rising edge, before the core has taken the word. ``spi_cs_n`` must stay high for at
least 50 ns between transfers, and ``spi_sclk`` must be low while ``spi_cs_n`` changes. Transfers may
follow one another at that spacing.

Registers
---------

Registers are 32 bits. Unlisted addresses read 0 and ignore writes. Fields not listed read 0.

=======  ============  ======  =============================================================  ==========
Address  Name          Access  Fields                                                         Reset
=======  ============  ======  =============================================================  ==========
0x00     ID            R       0x50545801                                                     0x50545801
0x01     CONTROL       RW      0 port A enable, 1 port B enable, 4 port A reset,              0x00000000
                               5 port B reset, 6 engine reset, 8 coef_set
0x02     WINDOW        RW      12:0 N, clamped on write to [N_min, 4096]                      64 (96)
0x03     NCO_A         RW      31:0 port A frequency word                                     0
0x04     NCO_B         RW      31:0 port B frequency word                                     0
0x05     SHIFTS        RW      3:0 cov_shift, 7:4 mean_shift, 11:8 phase_shift,               0x00040848
                               14:12 hist_gain (clamped to 4), 18:16 power_shift
0x06     POLARITY      RW      15:0 M, snapshots per polarity window (0 freezes)              64
0x07     TRIGGER       RW      15:0 threshold (signed), 31:16 REFRACTORY (snapshots)          0x00040800
0x08     GATE          RW      15:0 gate_lo (signed), 31:16 gate_hi (signed)                  0x7FFF8001
0x09     COEF_ADDR     RW      7 set, 6:0 tap                                                 0
0x0A     COEF_DATA     RW      31:16 cardiac tap, 15:0 respiratory tap                        --
0x0B     IRQ_ENABLE    RW      bits as IRQ_STATUS                                             0
0x0C     IRQ_STATUS    R/W1C   0 sample, 1 trigger, 2 overrun, 3 slip, 4 FIFO overflow,       0
                               5 saturation (history or power step)
0x0D     SNAPSHOT      R       15:0 number of the last motion sample, 31:16 OVERRUNS          0
0x0E     SLIPS         R       15:0 port A frames dropped, 31:16 port B frames dropped        0
0x0F     LAST_CYCLES   R       15:0 core cycles from the last window close to the last byte   0
                               of its motion sample (saturating)
=======  ============  ======  =============================================================  ==========

N_min is 64 for four to six lanes and 96 for three. A write of COEF_DATA stores the word at
COEF_ADDR in the coefficient SRAM and then increments COEF_ADDR (8 bits, wrapping). A read of
COEF_DATA returns the word at COEF_ADDR. The counters in SNAPSHOT and SLIPS saturate and are cleared
by reset only. An interrupt status bit is set by its event and cleared by writing 1 to it, and
``irq_n`` is low while any enabled status bit is set. The sample bit is set, and SNAPSHOT and
LAST_CYCLES take the sample's figures, in the core cycle after the sample's last byte is put on
``mo_data``, and an engine reset that follows does not undo them. The trigger and saturation bits are set with the
motion sample that carries them, before its first byte.

Requests that meet
------------------

=============================================  ===================================================
Requests                                       Outcome
=============================================  ===================================================
Two ports' mixer requests in one cycle         port A first, port B in the next free cycle
Mixer update and snapshot read on the          the update first; the snapshot read takes the next
accumulator SRAM's read port                   free slot
Read and write of one accumulator              never in one cycle: a word is read two cycles
                                               before it is written, and the next update of that
                                               word comes a frame later
Lane read and SPI coefficient write            the lane read first; the write waits for the next
                                               cycle with no read (at most one cycle)
Lane read and SPI coefficient read             the lane read first; the SPI read waits for the
                                               next free cycle
Coefficient write to the active set            allowed; taps read before the write see the old
                                               word, later ones the new word
CONTROL.coef_set change                        taken at the next snapshot start
Register write against engine use              WINDOW is taken at the next window start of the
                                               port that starts that window first, for both
                                               ports' windows, NCO words at the next frame (one frame
                                               later if written in the last four core cycles
                                               before the frame's last coil is mixed), every
                                               other engine field at the next snapshot start
SPI read of a counter that changes             the value in the core cycle that takes the request
Event and W1C clear of one IRQ_STATUS bit      the bit stays set
in one cycle
Two lanes' requests to one bank in a cycle     cannot happen with the access plan; the crossbar's
                                               assertion fails if it does
=============================================  ===================================================

Resets
------

=============  ==============================================  ===========================  =========
Reset          What it clears                                  What keeps its state         Minimum
=============  ==============================================  ===========================  =========
rst_n          everything                                      nothing                      100 ns
port A reset   port A receiver, both sides of its FIFO, its    registers, port B, engine    40 ns
(CONTROL.4)    NCO phase, frame counter and alignment
port B reset   the same for port B                             registers, port A, engine    40 ns
(CONTROL.5)
engine reset   accumulators' counters, sequencer, lanes,       registers, receivers and     40 ns
(CONTROL.6)    normalizer state, motion transmitter, banks     FIFOs
               (by the clear pass), snapshot number
=============  ==============================================  ===========================  =========

A reset bit in CONTROL acts while it is set. Its minimum is four periods of the slowest clock it must
clear (sa_clk or sb_clk at 10 ns). A write of the bit and a later write clearing it are always
further apart than that, because one SPI write takes 40 SCLK periods.

No port accepts a transfer while the logic behind it is in reset. A sample port in reset drops its
bytes, and a port that leaves reset starts with the next byte with ``frame`` high, then waits for
alignment. The motion port sends nothing while the engine is in reset; a sample cut short by a reset
ends with ``mo_valid`` low and is not completed. The SPI slave ignores transfers while ``rst_n`` is
low, and a transfer in progress when ``rst_n`` rises is ignored to its end. An SPI write to CONTROL that sets the engine reset takes effect in full; the register file keeps
its contents in every reset but ``rst_n``.

After ``rst_n`` rises, the first rising edge of each clock may be lost to its reset synchronizer.
The first access that is sure to be taken is a sample byte on the third rising edge of its port's
clock, and an SPI transfer that starts 100 ns after ``rst_n`` rises. After an engine reset is
released the clear pass takes 600 core cycles, and windows that close in that time are skipped.
