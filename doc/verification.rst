Verification
============

The bit-exact reference model (``model/ptx_model.py``) implements the arithmetic of
:doc:`specification` at frame level and checks the bank access plan for every LANES from 3 to 6. For
each testbench run it writes the stimulus and the expected motion samples into ``tests/cases/<run>/``
(``make cases``). The self-checking testbench (``tb/ptx_tb.sv``) drives both sample ports and the SPI
slave, and compares every motion sample, trigger and gate with the model.

Case files
----------

============  ==========================================================================================
File          Content
============  ==========================================================================================
scenario.txt  ``key value`` lines, decimal (keys below)
config.txt    ``AA DDDDDDDD`` lines in hex: SPI register writes, in order, after reset and before streaming
port_a.hex    one coil sample a line, ``IIIIQQQQ`` in hex, 16 lines a frame, frames in order
port_b.hex    the same for port B
expect.hex    one motion sample a line, 16 hex digits, byte 0 first
============  ==========================================================================================

=================  ========================================================================================
Key                Meaning
=================  ========================================================================================
frames_a           frames streamed on port A (0: port A idle, ``sa_frame`` never high)
frames_b           frames streamed on port B
period_a_ps        sa_clk period (10000 nominal)
period_b_ps        sb_clk period
offset_b_ps        delay of port B's first frame after port A's first frame
reset_a_on         port A frame in whose middle CONTROL.4 is set (-1: none)
reset_a_off        port A frame in whose middle CONTROL.4 is cleared again (-1: none)
reset_b_on         port B frame in whose middle CONTROL.5 is set (-1: none)
reset_b_off        port B frame in whose middle CONTROL.5 is cleared (-1: none)
engine_reset_on    port A frame in whose middle CONTROL.6 is set (-1: none)
engine_reset_off   port A frame in whose middle CONTROL.6 is cleared (-1: none)
samples            motion samples that the run must receive
check              1: every sample must equal expect.hex; 0: format and status checks only
workload           1: print ``FIGURE snapshot_cycles N`` at the end
pause_a_at         port A frame after which port A pauses for the first time (optional, -1: none)
pause_b_at         the same for port B (optional)
pause_every        frames from one pause of a port to its next (optional, 0: one pause)
pause_bytes        length of every pause, in bytes of the port's clock (optional)
=================  ========================================================================================

A frame in whose middle a port reset is set is lost. Frames up to and including the one in whose
middle it is cleared are lost too, and the port's NCO phase restarts at 0 with the next frame. An
engine reset keeps the NCO phases running. During a pause the port's frame pin and data stay low, and
the port then goes on with the next frame of its file, so no frame of the file is lost.

Runs
----

============  =========  ======================================================================================
Run           cov_shift  What it shows
============  =========  ======================================================================================
minwindow     4          WINDOW written as 16 reads back 96 and every sample matches the model at N = 96
offset320     6          port B 320 ns behind port A
offset600     7          port B 600 ns behind port A
ppm200        5          sb_clk 200 ppm slow over 16 windows, no slip
reset_a       9          port A reset in frame 30 of a window, rejoining by the rule of the specification
reset_b       12         port B 500 ns behind and reset, rejoining with the frame nearest port A's window
fullscale     15         full-scale pilot tone
overrun       0          windows closing faster than the engine, then each port's FIFO overflowed
                         (IRQ_STATUS bit 4)
spi           10         register access, WINDOW clamp, coefficient read-back, W1C, spi_cs_n raised 25 ns
                         after the last edge, transfers 50 ns apart, a cut transfer, spi_miso high-impedance
resets        2          each reset alone in traffic, minimum lengths alone and together, a reset edge swept
                         over a FIFO write and an SPI toggle, first accesses after each reset, a stopped link
                         on each port
workload      11         the sustained workload at the shortest window, prints ``FIGURE snapshot_cycles``
pause         3          each port in turn pauses three times for 96 bytes, which puts two of its frame starts
                         192 core cycles apart (between half the quiet limit and the limit). Every sample
                         matches the stream without pauses, and no frame is dropped. Run by hand
                         (``+test=pause``), since the sign-off's design check allows twelve runs
review        5          the second review's cases at N = 100: zeros before the tone, a quadrature cardiac
                         signal, a static carrier with opposite respiratory motion, and weak signals
============  =========  ======================================================================================

Every run checks the motion port's phase (data and valid change only while mo_clk is high and at
least 3 ns after its rising edge), which backs the SDC's multicycle path. The crossbar's assertions
(no two lane requests to one bank in a cycle, and every bank read back on the fifth edge) and the
normalizer's read-latency assertion are live in every run.

Surviving mutants
-----------------

``signoff run --only coverage,mutants`` on commit 586ff23 (the pipelined RTL) passed coverage and
caught enough mutants to pass, with eight survivors. No test of the bench decides these seven:

* The normalizer takes ``status_in`` at the respiratory start (survivor 2). Latching it later gives
  the same bytes, because the sequencer holds it from that start to the sample.
* A clock gate's test enable stuck at 0 (11) shows only with ``scan_en`` high, which the documents
  define for shift mode alone, where the chains that the flow inserts are tested.
* SLIPS saturates at 65,535 frames (14), which needs about 42 ms of simulated time.
* The first stage of a reset synchronizer without its reset (15) delays the assertion of a port reset
  by one core edge. The documents give no cycle-level timing for the assertion, and nothing of it
  reaches the pins.
* A term in the accumulators' stop logic (90) is redundant with the counter's state, and a select in
  the sequencer's mean pass (101) has inputs that do not change in that state.
* The sequencer's ``bc_covb_en`` without its reset (111) is written in every cycle from the schedule
  before any lane reads it, so no reset state of it can be seen.
* Bit 7 of port B's quiet counter inverted at the flop output (92) is equivalent. The inverted value
  is fed back through the increment, so the counter reads 128 above its count in every other cycle
  and exactly its count in the cycles between. The stop value 255 is odd and falls in a cycle where
  both agree, so the link still stops after 256 core cycles. The 256 pairs of true and mutant value
  that can be reached from a clear all give the same result for the compare. The ``pause`` run,
  whose frame starts are 192 core cycles apart at each pause, passes on the mutant. On a copy of the
  RTL in which port B stops at 128 cycles instead, six of its eight samples differ and two frames
  are dropped. These results come from bench builds outside the sign-off on commit 6387f49's RTL.
  The run is not yet among the sign-off's twelve, whose design check refuses a thirteenth, so it
  should be folded into one of them.

Own checks and their bad cases
------------------------------

==========================  ==================================================  =======================
Check                       Bad case                                            Result
==========================  ==================================================  =======================
``make scan-shift``         chain 6 bypasses its head flop                      rejected
``make xcheck``             the mo_clk divider without its reset                rejected
``make xcheck-bad-valid``   mo_valid without its reset                          passed (listed miss)
``make utilization``        lane 2 removed from a copy of the database          rejected
``make outline``            settings for a 1,000 um core                        rejected
``make bank-latency``       one more register behind bank 5                     rejected
``make current-density``    40 mA in a 2.2 um TopMetal1 strap                   rejected
``make check-floorplan``    swapped south pads and rotated banks                rejected
==========================  ==================================================  =======================

Since the motion transmitter loads mo_valid in every cycle, reset included, dropping its reset no
longer leaves an unknown output, so the four-state check passes that variant. It stays as a listed
miss, and the divider, which toggles from an unknown start for good, is the bad case that counts.

The motion port's multicycle path is backed by the phase check above. The two-period multicycle on
spi_miso's output enable rests on the SPI protocol, in which the master takes spi_miso only in the
data phase. The bench also reads the command and turnaround bits as 0, but at zero delay, so that
check says nothing of the enable's timing.
