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
cut_a_at           port A frame in which ``sa_frame`` rises again (optional, -1: none)
cut_a_byte         byte of that frame (4 to 63) on which the next frame of the file starts
stop_b_at          port B frame in which ``sb_clk`` stops (optional, -1: none)
stop_b_byte        byte of that frame after whose capturing edge the clock stops
stop_b_ps          length of the stop
slips_a            port A's count in ``SLIPS`` at the end of the run, from the model (optional)
slips_b            the same for port B (optional)
window_at          port A frame in which ``WINDOW`` is written during the stream (optional, -1: none)
window_byte        byte of that frame whose capturing edge the write's last rising SCLK edge meets
window_value       the value written
=================  ========================================================================================

A frame in whose middle a port reset is set is lost. Frames up to and including the one in whose
middle it is cleared are lost too, and the port's NCO phase restarts at 0 with the next frame. An
engine reset keeps the NCO phases running. During a pause the port's frame pin and data stay low, and
the port then goes on with the next frame of its file, so no frame of the file is lost. A cut frame
sends only its bytes ahead of ``cut_a_byte``, and the model times every frame event, the pauses, the
cut and the clock stop included, at the pins.

Runs
----

============  =========  ======================================================================================
Run           cov_shift  What it shows
============  =========  ======================================================================================
minwindow     4          WINDOW written as 16 reads back 96 and every sample matches the model at N = 96.
                         The run also carries the pause scenario below. After the pauses ``sb_clk`` stops for
                         3.2 us in window 7 with port A 480 ns ahead. Port A keeps window 7 (valid, with the
                         slip bit), port B rejoins for window 8, and ``SLIPS`` matches the model
offset320     6          port B 320 ns behind port A. WINDOW is written from 96 to 118 between the two ports'
                         starts of window 4, so both ports run 96 frames in it and 118 from window 5
offset600     7          port B 600 ns behind port A
ppm200        3          sb_clk 200 ppm slow over 16 windows, no slip. Port A's first frame of window 5 is cut
                         on its byte 37, so coils 0 to 8 take their first product from it and coils 9 to 15
                         from the next frame
reset_a       9          port A reset in frame 30 of a window, rejoining by the rule of the specification
reset_b       12         port B 500 ns behind and reset, rejoining with the frame nearest port A's window
fullscale     15         full-scale pilot tone. Port A's first frame of window 3 is cut on its byte 6, so only
                         coil 0 counts from it
overrun       0          windows closing faster than the engine, then each port's FIFO overflowed
                         (IRQ_STATUS bit 4). At hist_gain 4 every sample's history clips, and at
                         power_shift 0 with mean_shift 15 the last sample's power step clips too (status
                         bits 7 and 6, IRQ_STATUS bit 5). No other run clips
spi           10         register access, WINDOW clamp, coefficient read-back, W1C, spi_cs_n raised 25 ns
                         after the last edge, transfers 50 ns apart, a cut transfer, spi_miso high-impedance.
                         Reads of ID and WINDOW with spi_mosi high after the command byte, started while
                         rst_n is low and with rst_n rising after their first, second or third rising edge,
                         leave every register at its reset value
resets        2          each reset alone in traffic, minimum lengths alone and together, a reset edge swept
                         over a FIFO write and an SPI toggle, first accesses after each reset, a stopped link
                         on each port. The write that sets the engine reset lands in quarter-cycle steps over
                         two core cycles after a launch edge between samples and ahead of a sample's eighth
                         byte, and once about a cycle earlier, which cuts that byte. A sample whose eighth
                         byte was captured sets IRQ_STATUS.sample and irq_n, and SNAPSHOT and LAST_CYCLES
                         (within a cycle of the bench's timing) take its number and count. A cut sample
                         changes none of them
workload      11         the sustained workload at the shortest window, prints ``FIGURE snapshot_cycles``
(pause)       4          port B 480 ns behind port A, and each port in turn pauses three times for 96 bytes,
                         which puts two of its frame starts 192 core cycles apart (between half the quiet
                         limit and the limit). No frame is dropped during the pauses, and the model gives
                         the same samples with and without them. The scenario rides on ``minwindow`` because
                         the sign-off takes twelve runs at most, and ``ppm200`` took over its former
                         cov_shift of 3. No part changes what the others check: the WINDOW read-back comes
                         before the streams start, and the clock stop after the last pause
review        5          the second review's cases at N = 100: zeros before the tone, a quadrature cardiac
                         signal, a static carrier with opposite respiratory motion, and weak signals
============  =========  ======================================================================================

Every run checks the motion port's phase (data, valid, trigger and gate change only while mo_clk is
high and at least 3 ns after its rising edge) at every change, engine resets included, which backs the
SDC's multicycle path. The check is off only while ``rst_n`` is low and for 200 ns after it rises,
because ``rst_n`` clears the port asynchronously. For nine core cycles after the last rising edge of
the write that sets the engine reset, the receiver accepts a sample that ends early and a gate that
falls to 0. After that the port must stay idle with the gate low until the reset is cleared. The crossbar's assertions
(no two lane requests to one bank in a cycle, and every bank read back on the fifth edge) and the
normalizer's read-latency assertion are live in every run.

The tests of the engine reset, the cut frame, the stopped link and the WINDOW write have known limits:

* LAST_CYCLES after an engine reset is compared with a count calibrated on the first sample of the
  sweep, within one cycle, so a constant offset goes unseen (a copy of the RTL with LAST_CYCLES two
  cycles high passed). SNAPSHOT tells two samples apart only in the sweep's first step and in its
  cut case.
* The mo_clk period check is off while CONTROL.6 is set.
* The bench cuts only port A's frames and stops only port B's clock, at one lead (480 ns, where the
  third dropped frame starts about six core cycles before port B's timeout). The model's own tests
  cover leads of 450, 500 and 590 ns and cuts on bytes 4, 6, 23, 37, 60 and 63.
* A cut of a window's last frame already gave the right samples before the per-coil first writes,
  so only cuts of a first frame show that change.

Coverage
--------

The sign-off's coverage check runs in CI (``make function``). On the RTL of commit 6d5ba60 with the
bench of commit 712fa30 the twelve runs reached 99.6% of the RTL's lines (2,940 of 2,952) and 98.9%
of its branches (1,398 of 1,413), against the 90% that the check needs, with no exclusion. The branch
arms that no run reaches are these:

===========================  ==============  =========  ==================================================
Place                        Module          Arm        Condition
===========================  ==============  =========  ==================================================
rtl/ptx_accum.sv:183         ptx_accum       else       ``accept[p] ? ALIGNED : WAITING``
rtl/ptx_accum.sv:189         ptx_accum       elsif      ``realign[p]``
rtl/ptx_accum.sv:500         ptx_accum       else       ``swap[0] || swap[1]``
rtl/ptx_normalizer.sv:643    ptx_normalizer  then       ``flip_sign ? ...`` (fifo_push_data)
rtl/ptx_normalizer.sv:916    ptx_normalizer  case       ``default``
rtl/ptx_normalizer.sv:1082   ptx_normalizer  case       ``default``
rtl/ptx_normalizer.sv:1182   ptx_normalizer  else       ``polarity_window != 16'd0``
rtl/ptx_reset_sync.sv:24     ptx_reset_sync  then       ``test_mode ? rst_n : held``
rtl/ptx_sequencer.sv:875     ptx_sequencer   else       ``port_go``
rtl/ptx_sequencer.sv:949     ptx_sequencer   else       ``port_go``
rtl/ptx_sequencer.sv:973     ptx_sequencer   else       ``port_go``
rtl/ptx_sequencer.sv:985     ptx_sequencer   else       ``rsp_valid``
rtl/ptx_sequencer.sv:994     ptx_sequencer   case       ``default``
rtl/ptx_sequencer.sv:1115    ptx_sequencer   case       ``default``
rtl/ptx_spi.sv:45            ptx_spi         else       ``bit_count != 6'd63``
===========================  ==============  =========  ==================================================

The clipping arms of the power step and of the history load were reached only once the ``overrun`` run
was made to clip. Before that, on commit d1094ba, 19 arms and 20 lines were missed (98.6% and 99.3%).

Surviving mutants
-----------------

The sign-off's mutant check (``signoff run --only mutants``) on the same RTL and bench caught 26 of 30
mutants in the full draw and 18 of 20 in the control draw, against the 85% and 70% that it needs. The
check proved three more equivalent itself. No test of the bench decides the six survivors:

* The normalizer's ``start_band`` inverted in the load of ``status_q`` (3) makes the register load
  in every cycle with ``band`` high except the respiratory start, up to the next cardiac start. The
  sequencer holds ``status_in`` from the respiratory start to the sample, because its context bits
  are taken at the snapshot start and the saturation bits are final once the respiratory w is
  written. The sample carries the same status, so the mutant is equivalent.
* A clock gate's test enable stuck at 0 (12) shows only with ``scan_en`` high, which the documents
  define for shift mode alone, where the chains that the flow inserts are tested.
* SLIPS saturates at 65,535 frames (14). This can be seen at the pins, but it needs about 42 ms of
  simulated time. The bench simulates about 0.5 ms a second, well short of that within the sign-off's
  40 s bench limit.
* The output stage of port A's accumulator reset synchronizer without its reset (15) lets that
  synchronizer's output fall one core edge late. The output only feeds the synchronous clear of port
  A's accumulator state, which takes the CONTROL bits directly as well, and rst_n clears that state
  asynchronously. The mutant is equivalent.
* The select of the sequencer's ``P_INIT`` branch inverted in the logic of ``rf_fill_last`` (103)
  drops the clear of ``rf_fill_last`` when a register-file load leaves ``P_IDLE``. The flag is
  already low there, since the last response of every load clears it and a load ends in no other way.
* ``port_state == P_MEAN_OUT`` stuck at 1 (105) loads the mean pass's ``mean_out_i`` in every cycle,
  but its inputs do not change between ``P_MEAN_OUT`` and the write that uses the value.

The invariants behind 3 and 103 (``status_in`` constant from the respiratory start to the sample,
``rf_fill_last`` low in ``P_IDLE``) were checked with monitors bound into a scratch build of the bench
on the RTL of commit 2821781, where both held in the twelve runs. The logic that they rest on, the
sequencer's status context and its register-file load, has not changed since.

Reset-domain crossings
----------------------

The core_clk logic is split into reset domains, each released by its own reset synchronizer. OpenSTA
leaves the preset and clear arcs out of timing (``sta::preset_clr_arcs_enabled`` is 0), so when a
CONTROL reset bit clears a register asynchronously, any path from that register's Q into logic that
keeps running is untimed and can change its input part-way through a cycle. ``make reset-crossings``
(``scripts/reset_crossings.py``, settings in ``flow/reset_crossings.toml``) looks for such paths on
the RTL. It elaborates ``ptx_top`` with yosys's ``read_slang``, flattens it and walks the netlist with
``test_mode`` and ``scan_en`` held at 0. It takes about 6 s.

Each flop with an asynchronous reset or set is given the domain of its reset net, traced back to a
reset synchronizer's output or to a pin. The check then tries every combination of the inputs that
the reset nets depend on (rst_n, spi_cs_n, the CONTROL bits ``reset_a``, ``reset_b`` and
``reset_engine`` in ``u_regs``, and ``u_spi.armed``), so it knows which domains each combination
asserts. Domain X implies domain Y when every combination that asserts X also asserts Y. These are
the main domains, with their flop bits on commit 4e9d047 and on commit 6d5ba60:

=================================  ==============  ==============  ===================================
Domain                             4e9d047         6d5ba60         Asserted by
=================================  ==============  ==============  ===================================
rst_n_core, rst_n_motion           645             1,338, 2        rst_n
rst_n_pad (SPI held words)         50              50              rst_n
rst_n_core_a, rst_n_sa             157, 57         18, 57          rst_n or CONTROL.4
rst_n_core_b, rst_n_sb             156, 57         18, 57          rst_n or CONTROL.5
rst_n_engine                       3,434           3,141           rst_n or CONTROL.6
rst_n_accum_a, rst_n_accum_b       44, 44          0, 0            rst_n, CONTROL.6 or the port's bit
spi_shift_rst_n                    47              47              rst_n, spi_cs_n high, or
                                                                   ``u_spi.armed`` low
=================================  ==============  ==============  ===================================

From every flop in domain X the check follows Q through the logic to its sinks: the data, enable and
synchronous reset inputs of flops, clock gate enables (a gate takes the domains of the flops on its
gated clock), SRAM input pins and output pads. A sink is safe in three cases:

* Its flop is in a domain that X implies and is cleared with it. Output pins and SRAM pins count as
  cleared by rst_n only, because neither the board nor the SRAM contents keep state through a chip
  reset.
* It is a flop of ``ptx_sync`` or ``ptx_reset_sync``.
* In every combination that asserts X, the register bits that are not being cleared themselves are
  set to their values as constants and propagated through the logic, and the constants cut every
  path from the source or make the sink's input constant. The synchronizers' outputs are never taken
  as constants, since their falling edge is the untimed path itself. The synchronous clears pass
  this way. For example ``port_a_clear = !rst_n_core_a || reset_a`` is already 1 from ``reset_a``
  before ``rst_n_core_a`` falls.

Every other sink gives one line with the source register, its domain, the sink and its domain, and a
few named nets on one path, and fails the check unless an ``[[accepted]]`` entry of
``flow/reset_crossings.toml`` names its source domain and sink with a written reason. Each entry must
match at least one crossing. A sink in a flop without a reset is listed separately for information
(303 registers on both commits) and does not fail the check. A yosys or parse failure, a domain that
cannot be decided (for example a reset read from a memory) or an unknown cell fails the check.

=====================  ==========  ==========  ====================================================
RTL                    Unsafe      Accepted    Where
=====================  ==========  ==========  ====================================================
4e9d047                351 from    none        accumulator port state between port A, port B and
                       75 regs                 the engine (244), mixer heads, NCO phases and FIFO
                                               overflow reports (26), engine outputs into
                                               ``u_regs`` (17), SRAM pins (47), motion port pins
                                               (4), SPI (13)
6d5ba60                0           13          the SPI shifter into the held words and spi_miso
=====================  ==========  ==========  ====================================================

The 13 accepted crossings start at the SPI shifter (``bit_count``, ``shift``, ``command_read``,
``command_addr``), which spi_cs_n high clears, and end on the held words and ``spi_miso``. spi_sclk
is low whenever spi_cs_n changes, so the held words take no edge then, and spi_miso's pad is
disabled by the same spi_cs_n. The row for 4e9d047 was taken before the accepted entry existed, and
its 13 SPI crossings are the same ones.

Clocks that stop while a reset is asserted, as spi_sclk does, cannot be described to the check. The
check does not cover registers without a reset (``make xcheck`` covers their unknown start),
crossings between clocks, which the sign-off's crossing check covers, or the release of a reset,
which the synchronizers and the sign-off's recovery and removal timing cover. It does not cover test
mode or the netlist after synthesis and scan insertion either.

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
``make clock-tree``         no core_clk in the SDC, and the placed database     rejected
``make check-floorplan``    swapped south pads and rotated banks                rejected
``make reset-crossings``    port A's grant cleared by port A's reset, read by   rejected
                            port B (``tests/cases/reset_crossing_bad``)
==========================  ==================================================  =======================

Since the motion transmitter loads mo_valid in every cycle, reset included, dropping its reset no
longer leaves an unknown output, so the four-state check passes that variant. It stays as a listed
miss, and the divider, which toggles from an unknown start for good, is the bad case that counts.

The motion port's multicycle path is backed by the phase check above. The two-period multicycle on
spi_miso's output enable rests on the SPI protocol, in which the master takes spi_miso only in the
data phase. The bench also reads the command and turnaround bits as 0, but at zero delay, so that
check says nothing of the enable's timing.
