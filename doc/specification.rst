Seriema-PTX specification
=========================

Seriema-PTX extracts cardiac and respiratory motion from the pilot tone seen by a 32-coil MR receive
array. Two sample ports bring in the digitized coil signals, a time-shared mixer brings the pilot tone
to DC, and integrate-and-dump accumulators turn every window of N samples into one complex snapshot
per coil. For every snapshot the engine filters each coil into a cardiac and a respiratory band,
updates one covariance matrix per band, takes one power-iteration step towards each matrix's
principal eigenvector and projects the filtered coil vector on it. The projections leave the chip as
motion samples on an 8-bit port, with a cardiac trigger and a respiratory gate.

The chip is one flat level, ``ptx_top``, in IHP SG13G2 on 57 pads, with ten SRAMs, and its core runs
at 120 MHz. Ports, registers and formats seen from outside are in :doc:`interface`. This page gives
the arithmetic, the schedule, the clocks and the floorplan.

.. contents::
   :local:
   :depth: 1

Units
-----

=====================  ================  ===========  ==================================================
Unit                   Module            Clock        Job
=====================  ================  ===========  ==================================================
Sample receivers (2)   ptx_sample_rx     sa_clk,      capture at the pads, deframe, write an 8-entry
                                         sb_clk       asynchronous FIFO (Gray pointers)
Mixer                  ptx_mixer         core_clk     NCO phase per port, sine table, complex multiply
Accumulators           ptx_accum         core_clk     read-modify-write on the two-port SRAM, window
                                                      count and alignment, snapshot close
Sequencer              ptx_sequencer     core_clk     snapshot schedule, bank access plan, broadcast
                                                      register file, clear pass
Lanes (LANES copies)   ptx_lane          core_clk     multiply-accumulate
Crossbar               ptx_xbar          core_clk     lane-to-bank forward and return pipeline
Banks (8)              ptx_bank          core_clk     512x64 SRAM wrapper with its bank-side registers
Coefficients           ptx_coef          core_clk     256x32 SRAM wrapper, broadcast to the lanes
Normalizer             ptx_normalizer    core_clk     norm, scaling, sign, projection, phase, polarity
Motion transmitter     ptx_motion_tx     core_clk     motion samples, trigger, gate, forwarded mo_clk
SPI slave              ptx_spi           spi_sclk     mode-0 shifter and crossing to the registers
Registers              ptx_regs          core_clk     configuration, status, interrupt
=====================  ================  ===========  ==================================================

SRAMs, clock gates, synchronizers and pads sit behind wrappers: ``ptx_sram_1p``, ``ptx_sram_2p``,
``ptx_clock_gate``, ``ptx_sync``, ``ptx_reset_sync`` and ``ptx_pads``. ``LANES`` is a parameter of
``ptx_top`` (3 to 6). Its value and the cell counts that chose it are in ``runs/``.

Number formats
--------------

All values are two's complement. ``sat16`` clamps to [-32767, 32767] (symmetric, so that a negation
never overflows), ``sat32`` clamps to [-2^31+1, 2^31-1]. ``x >>> n`` is an arithmetic right shift
(floor division by 2^n). ``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n`` for n > 0 and ``x`` for n = 0.

==========================  =======  ==================================================
Quantity                    Bits     Format
==========================  =======  ==================================================
Sample (I, Q)               16       integer, as received
Mixer product (I, Q)        20       integer
Accumulator (I, Q)          32       integer
History sample (I, Q)       16       integer
Filter coefficient          16       Q1.15
Filtered output y (I, Q)    16       integer
Respiratory mean (I, Q)     32       Q16.16
Covariance element (I, Q)   32       integer
Power-step output (I, Q)    32       integer, scaled by 2^-(15 + power_shift)
Eigenvector u (I, Q)        16       Q1.15
Projection p (I, Q)         20       integer
Phase average A (I, Q)      40       Q32.8
Half-angle phi              16       binary angle, 2^16 is a full turn
Motion value                16       integer
==========================  =======  ==================================================

Data flow
---------

'After reset' means after ``rst_n`` or an engine reset.

Mixer
~~~~~

Each port has a 32-bit phase accumulator. It is cleared by the port's reset and advances by the
port's frequency word (``NCO_A``, ``NCO_B``) after the last coil of every frame that the receiver
delivers, whether or not the port is enabled, so all 16 coils of a frame see the same phase. A frame
cut by a new frame marker does not advance the phase. The phase's top 10 bits index a full-wave
sine table::

    sin_table[k] = round(32767 * sin(2 * pi * k / 1024)),   k = 0 .. 1023
    cos_table[k] = sin_table[(k + 256) mod 1024]

Rounding is half away from zero. The table is built from a 257-entry quarter wave and stored in
``rtl/ptx_sine_rom.sv`` (written by ``scripts/gen_sine_rom.py``) as eight 64-entry segments, four of
sine entries 0 to 255 and four of cosine entries 256 down to 1, so that both values are read with
the same six address bits and no subtraction in front of the cosine. With ``c`` and ``s`` the table
values for the frame's phase, the product is the sample turned by minus the phase::

    mix_i = rnd(I * c + Q * s, 12)
    mix_q = rnd(Q * c - I * s, 12)

Both fit in 20 bits. The mixer forms I in one cycle and Q in the next on two 16x16 multipliers and
serves both ports' FIFOs, port A first when both hold a word. One quarter-wave table serves both
values: it is read with the angle inside the quadrant, and the quadrant then swaps and negates its
two outputs. The lookup takes two pipeline stages (phase sum, table read of all eight segments)
and the segment is chosen with the quadrant in the stage after. Each product takes two stages
(partial products, then a carry-save sum) and its final add shares the rounding stage, so a word reaches its accumulator a few cycles after it leaves
the FIFO, equally for both ports, and a new word can start every cycle.

Accumulators and windows
~~~~~~~~~~~~~~~~~~~~~~~~

The accumulators are 32-bit words in the two-port 256x32 SRAM, read on port A and written on port B.
The address is ``{1'b0, half, port, coil[3:0], iq}``. Each port has its own frame counter (0 to N-1)
and its own half select. The first product of each coil in a window is written and every later one
is added (32-bit wrap never occurs, since 2^19 * 4096 = 2^31). At its Nth frame a port swaps halves.
The window length N comes from the ``WINDOW`` register and is taken once for both ports: the port
that starts a window first takes it at that start, and the other port takes the same N when it
starts its window of that snapshot.

A port is *aligned* when it is enabled, out of reset and counting windows. After ``rst_n`` or an
engine reset every enabled port starts its first window at its next frame. After a port's own reset,
or when it is enabled while the other port is aligned, the port discards its frames until the
aligned port takes coil 8 of the last frame of its window, half a frame before that port swaps. The
waiting port then starts its first window with its next frame, which is the frame that starts
nearest (within 320 ns) to the aligned port's new window. While it waits its coils are flagged
invalid. When no other port is aligned it starts at its next frame, and it joins the other port's
window if that port has started only the first frame of it by then.

A snapshot closes when every aligned port has swapped for that window. If one port swaps a second
time before the other has swapped once, the slip rule below has failed to hold them together, and
the late port is realigned as after its own reset.

A frame starts when the accumulators take its coil 0 and ends when they take its coil 15, and a
port swaps at the end of its Nth frame. A new frame marker inside a frame cuts it (see the receiver
in :doc:`interface`). The cut frame ends there and counts toward N, the coils it dropped get nothing
from it, and a window whose Nth frame is cut ends at the cut. A window in which some coil of a port
gets no product at all is invalid for that port, as if the port had not been aligned for it. The two ports' frames have no fixed phase and may drift apart.
Each port counts the frames it has started. A port that joins the other port's window takes that
port's count at the start of the window. A port does not start a frame while its count is already higher than the
other aligned port's. Instead the frame is dropped (no accumulation, no count) and the port's slip
counter in ``SLIPS`` increments, with ``IRQ_STATUS.slip``. With the offset between the ports anywhere
from 0 to below 640 ns the counts differ by at most one and no frame is dropped. With a lasting rate
difference one frame is dropped each time the drift passes a whole frame.

A port that starts no frame for 256 core cycles (about three frame times) loses its alignment, so that a
stopped digitizer link cannot hold the other port back. Its window is invalid, and it rejoins as after
its own reset when its frames resume. Until then the running port counts as ahead, so a frame or two of
it can be dropped as slips, and the motion samples of that time carry the slip bit. A frame that the
slip rule drops counts as a start for this timeout, though not toward N, so the running port keeps its
window. A port that has been released to join but starts no frame within 256 core cycles goes back to
waiting.

Snapshot numbers count window closes from 0 after reset or engine reset (16 bits, wrapping).
A window that closes while the engine is still busy with the previous snapshot is skipped. Its
halves are not read, its number is used up, and the next motion sample carries the overrun bit.
``OVERRUNS`` counts skipped windows.

Snapshot load
~~~~~~~~~~~~~

The sequencer reads the closed halves through free read slots of the accumulator SRAM's port A
(updates have priority). Each sum ``x`` (I and Q of 32 coils) becomes one history sample::

    shift = ceil(log2(N)) + 4 - hist_gain
    h = sat16(rnd(x, shift))

``hist_gain`` (0 to 4) is a field of ``SHIFTS``. A half-scale tone (amplitude 16,384) at phase 0 gives
mixer products of 2^17, a 64-sample sum of 2^23 and h = 2^13 at ``hist_gain`` = 0, and a full-scale
tone fits with no clipping at every N. A sample that clips sets the history saturation bit of the motion sample and
``IRQ_STATUS.saturation``. Coils of a port that was not aligned for the whole window, or that is
disabled or reset before the snapshot closes, get h = 0, and the port's valid bit in the motion sample
is clear.

The history is a circular buffer of 128 samples per coil. ``hist_ptr`` (7 bits) counts processed
snapshots and selects the slot that the new sample goes into. Samples at or before reset are zero.

Filters
~~~~~~~

The coefficient SRAM holds two sets of 128 words. Word t of a set holds the cardiac tap in bits
31:16 and the respiratory tap in bits 15:0, both Q1.15. The active set is chosen by
``CONTROL.coef_set``, taken at the start of each snapshot. For band b and coil c::

    acc = sum over t = 0..127 of coef_b[t] * h_c[hist_ptr - t]       (I and Q apart)
    y_c = sat16(rnd(acc, 15))

The index into the history wraps modulo 128. The sum is exact (56-bit accumulators), so the order of
the taps does not change the result.

Respiratory mean
~~~~~~~~~~~~~~~~

The respiratory low-pass keeps the static carrier, which would dominate the covariance. So each
coil's respiratory output loses a slow mean before the covariance update and the projection. The mean
``M`` is Q16.16, kept per coil, cleared at reset, and updated with ``mean_shift`` from ``SHIFTS``::

    M = M + ((y << 16) - M) >>> mean_shift
    y = sat16(y - rnd(M, 16))

The cardiac output has no mean removal.

Covariance
~~~~~~~~~~

For each band and each element with i <= j (528 elements), with ``s`` = ``cov_shift``::

    P_r = y_ir * y_jr + y_ii * y_ji
    P_i = y_ii * y_jr - y_ir * y_ji
    C_r = sat32(C_r + ((P_r - C_r + d_r) >>> s))
    C_i = sat32(C_i + ((P_i - C_i + d_i) >>> s))

``d_r`` and ``d_i`` are dither values uniform in [0, 2^s), so the mean of the update equals
``(P - C) / 2^s`` exactly and weak signals still build up the matrix. They come from a 32-bit seed
that advances once per processed snapshot and a hash of the element::

    seed after reset = 0xACE12468
    seed = (seed >> 1) ^ (seed[0] ? 0x80200003 : 0)      (after each snapshot)
    key  = {band, comp, i[4:0], j[4:0]}                   (12 bits, comp 0 = real)
    x = seed ^ {key, key, key[7:0]}
    x = x ^ (x << 13);  x = x ^ (x >> 17);  x = x ^ (x << 5)   (32 bits, logical shifts)
    d = x mod 2^s

The lower triangle is read as the conjugate of the upper one. Note that the diagonal's imaginary part
only decays towards zero.

Power step
~~~~~~~~~~

With u the band's current eigenvector (Q1.15)::

    acc_i = sum over j of C_ij * u_j          (complex, 56 bits, exact)
    w_i = sat32(acc_i >>> (15 + power_shift))

``power_shift`` (0 to 7, ``SHIFTS``) keeps w within 32 bits for the signal level in use. A component
that clips sets the power-step saturation bit of the motion sample.

Normalization
~~~~~~~~~~~~~

The normalizer scales w to unit length in three steps. First a common shift brings every component
within 16 bits::

    E = bit length of (OR over all 64 components of (w >= 0 ? w : ~w))
    sh = max(0, E - 15)
    m = w >>> sh
    n2 = sum of m_r^2 + m_i^2

If ``n2`` is zero the step has failed (a zero covariance or a vector orthogonal to it). The
eigenvector then becomes the unit vector of coil ``z_b`` (element z_b = 32767, all others 0), z_b
advances by one modulo 32, and the band's vector-valid bit is clear in this motion sample. z_b is 1
after reset, because the eigenvector after reset is the unit vector of coil 0.

Otherwise::

    n = floor(sqrt(n2))
    R = floor(2^31 / n)
    u_i = sat16(rnd(m_i * R, 16))               (I and Q apart)

and the sign is kept continuous against the previous eigenvector::

    q = sum over i of (u_ir * uprev_ir + u_ii * uprev_ii)
    if q < 0 then u = -u

Projection
~~~~~~~~~~

With the new u and the band's y (the respiratory one after mean removal)::

    p_r = rnd(sum of u_ir * y_ir + u_ii * y_ii, 15)
    p_i = rnd(sum of u_ir * y_ii - u_ii * y_ir, 15)

Both fit in 20 bits.

Phase
~~~~~

The eigenvector's complex phase is arbitrary, so the projection p is the real motion turned by an
unknown angle. The motion is real, so p^2 keeps its angle at twice that rotation. We keep a leaky
average of p^2, turn p back by half its angle and take the real part. With ``phase_shift`` from
``SHIFTS``::

    g = p >>> 4                                   (16 bits)
    q_r = g_r^2 - g_i^2
    q_i = 2 * g_r * g_i
    A = A + ((q << 8) - A) >>> phase_shift        (40 bits, cleared at reset)

The angle of ``a = A >>> 8`` comes from a CORDIC in vectoring mode with 16-bit binary angles. The
table ``atan_k = round(atan(2^-k) * 2^16 / (2 pi))`` for k = 0 to 15 starts 8192, 4836, 2555, 1297.
::

    (x, y, theta) = (a_r, a_i, 0);  if x < 0 then (x, y, theta) = (-x, -y, 32768)
    for k = 0..15:
        if y >= 0: (x, y, theta) = (x + (y >>> k), y - (x >>> k), theta + atan_k)
        else:      (x, y, theta) = (x - (y >>> k), y + (x >>> k), theta - atan_k)

``theta`` is modulo 2^16 and x, y are 36 bits wide. The half angle has two branches, ``phi1 =
theta >> 1`` and ``phi2 = phi1 + 32768``. The one nearer the previous half angle is kept::

    delta = signed 16-bit (phi1 - phi_prev)
    phi = (abs(delta) <= 16384) ? phi1 : phi2       (modulo 2^16)
    phi_prev = phi                                   (0 after reset)

A CORDIC in rotation mode then turns p by -phi::

    (x, y, z) = (p_r, p_i, signed 16-bit (-phi))
    if z > 16384 or z < -16384: (x, y, z) = (-x, -y, z + 32768 as signed 16-bit)
    for k = 0..15:
        if z >= 0: (x, y, z) = (x - (y >>> k), y + (x >>> k), z - atan_k)
        else:      (x, y, z) = (x + (y >>> k), y - (x >>> k), z + atan_k)
    r = sat16(rnd(x * 19898, 15))

x and y are 24 bits wide. 19898 is 1/K in Q1.15 for the CORDIC gain K = 1.64676.
When the band's vector-valid bit is clear, the average and ``phi_prev`` are left unchanged and r is 0.

Polarity, trigger and gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cardiac value is ``out_c = pol ? sat16(-r_c) : r_c``, and the respiratory value is ``out_r = r_r``.
The polarity bit ``pol`` makes the systolic excursion positive. Over each window of ``M`` processed
snapshots (``POLARITY``) the normalizer keeps the largest ``out_c`` and the largest ``-out_c``, both
starting at 0. At the end of the window, if the negative excursion exceeds the positive one by more
than a quarter, ``pol`` flips::

    if neg > pos + (pos >> 2) then pol = ~pol

A window ends at the first snapshot at which its count reaches M, so a smaller M ends the current
window at the next snapshot. M = 0 freezes the polarity. The cardiac trigger fires when ``out_c`` rises through ``threshold``,
unless the refractory count is running::

    trig = (prev < threshold) and (out_c >= threshold) and (refractory == 0)
    refractory = trig ? REFRACTORY : max(refractory - 1, 0)
    prev = out_c                                      (32767 after reset)

The respiratory gate is ``gate_lo <= out_r <= gate_hi``. Every comparison is signed. ``pol``, the
refractory count and the window's snapshot count are 0 after reset.

Lane engine
-----------

The sequencer runs one schedule per snapshot on LANES lanes in lockstep. A lane has two signed 32x16
multipliers and four 56-bit accumulators, which is two real products per cycle. Each multiplier has
three stages (four partial products of a 16-bit half by four radix-4 Booth digits, two pair sums, the
product), and the covariance update has four, so the sequencer issues a lane's accumulate and write-back controls that many cycles after its
bank reads.

=====================  ============================================  ==========  ==========
Phase                  Work                                          LANES = 3   LANES = 4
=====================  ============================================  ==========  ==========
Load                   64 accumulator reads, history write           about 400   about 400
Filter                 128 taps, 32 coils, 2 bands                   2,816       2,048
Mean                   32 respiratory means                          about 60    about 60
Covariance             528 elements, 2 bands, two cycles each        748         576
Power step             32 rows of 32 complex products, 2 bands       1,408       1,024
Normalize and project  per band, on the normalizer                   about 452   about 452
Motion sample          8 bytes at 60 MHz                             16          16
=====================  ============================================  ==========  ==========

The load overlaps the filter, and the cardiac normalization overlaps the respiratory power step.
The testbench measures the largest count of core cycles from the close of a window to the last byte of
its motion sample. At four lanes the estimate is about 4,950 cycles in a 64-sample window (64 x 640 ns
at 8.333 ns), and the specification's limit is 4,900. With three lanes the work needs over 5,000 cycles,
so the window minimum follows ``LANES``: 64 for four to six lanes and 96 for three, where a window is
7,372 whole cycles. A smaller ``WINDOW`` value is clamped to it. The normalizer's square root and
reciprocal take three cycles a bit, so each band's normalization takes about 452 cycles, and the
workload run measures 5,793 cycles.

``LANES`` is 3. At the first synthesis every lane count gave far more than the 32,000 logic cells of
the estimate, and three lanes came nearest (``runs/``). The shortest window is therefore 96 samples.

Bank map
~~~~~~~~

Each bank is a single-port 512x64 SRAM. Lanes working on consecutive coils or rows meet different
banks because of this map:

=======================  ========================  ====================================================
Object                   Bank                      Word
=======================  ========================  ====================================================
History of coil c        c mod 8                   64 * (c div 8) + slot div 2; I16 Q16 of the even slot
                                                   in bits 63:32, of the odd slot in bits 31:0
Covariance (i, j), i<=j  (i + j) mod 8             256 + 128 * band + 4 * i + (j div 8); C_r in 63:32
Vector element j         j mod 8                   256 + 128 * band + 4 * (8 + 4 * kind + j div 8)
=======================  ========================  ====================================================

The covariance map leaves the slots of rows 8 to 31 with ``j div 8 = 0`` free (they would hold the
lower triangle), and the vectors use them. The kinds are 0 for y, 1 and 2 for the eigenvector of even
and odd snapshots, 3 for w and 4 for the respiratory mean (band 1 only). A vector word holds I in
bits 63:32 and Q in 31:0, 32 bits each, sign-extended where the value is narrower.

Access plan
~~~~~~~~~~~

A lane l works on coil or row ``g * LANES + l`` in group g, and is idle where that is 32 or more. All
lanes share the step within a group, so in any cycle they address different banks. Banks see lane
reads on even cycles of a phase and write-backs on odd cycles only.

* Filter: in each group a lane reads its coil's 64 history words, one every four cycles, and the
  coefficient unit broadcasts one tap word every two cycles. The results (y of both bands) are written
  back on odd cycles after the group.
* Covariance: a lane keeps its row operand y_i, and the column operand y_j comes from the broadcast
  register file, loaded from the banks at the start of the phase. For column j from the group's first
  row to 31, each lane reads C(i, j) on an even cycle and writes it back on an odd cycle.
* Power step: the broadcast register file holds u; each lane reads C(i, j) (or C(j, i)) for all 32
  columns and writes w_i back after its row.
* The sequencer's own accesses (history write, mean pass, register-file loads, normalizer reads and
  writes, clear pass) go through a requester of their own and never meet a lane access in one bank and
  cycle.

The reference model checks this plan for every LANES from 3 to 6, and an assertion in the crossbar
fails when two lanes request one bank in the same cycle. The lanes are not ranked against each other,
and a lane request wins over the sequencer's or the normalizer's in the final select.

Bank access pipeline
~~~~~~~~~~~~~~~~~~~~

From the address in a lane register to read data in a lane register takes five cycles for every bank,
near or far.

====  ===========================  =========================================================
Edge  Register                     Where it sits
====  ===========================  =========================================================
0     lane address and write data  in the lane
1     bank request                 bank side, next to the SRAM pins
2     SRAM latches the request     SRAM
3     bank read data               against the SRAM output pins, no logic before it
4     return (8-to-1 by bank)      crossbar, next to the lanes
5     lane read data               in the lane
====  ===========================  =========================================================

The 512x64 SRAM gives data 6.4 to 6.6 ns after its clock at the slow corner, which leaves about
1.2 ns of the 8.33 ns cycle for wire, setup and skew, so edge 3 is a register against the pins. The
lane select for each bank is made in the crossbar before the long wire, so a channel carries only its
own two banks' buses. No other register may be added on these paths. Write masks are tied, since every
write is a whole word.

Clear pass
~~~~~~~~~~

After ``rst_n`` and after an engine reset the sequencer writes zero to all 512 words of every bank
(512 cycles, the eight banks in parallel) and then writes the unit vector of coil 0 as the
eigenvector of both bands. Windows that close during the clear pass are skipped as overruns; with the
shortest window none can, because the first window closes at least 41 us after the reset.

Clocks
------

========  ==================================  ===============  ===============
Clock     Source                              Period (func)    Period (shift)
========  ==================================  ===============  ===============
core_clk  pad core_clk                        8.333 ns         40 ns
sa_clk    pad sa_clk                          10 ns            40 ns
sb_clk    pad sb_clk                          10 ns            40 ns
spi_sclk  pad spi_sclk                        50 ns            40 ns
mo_clk    port mo_clk, core_clk divided by 2  16.667 ns        none
========  ==================================  ===============  ===============

The four pad clocks are asynchronous to one another. Every crossing uses a synchronizer, a Gray
pointer or a toggle handshake, and is bounded in the SDC by a set_max_delay with a false hold path.
The bound is the shorter of the two clocks' periods, because a Gray pointer can change on two
consecutive edges of its own clock (the mixer reads a FIFO in back-to-back core cycles) and all its
bits must land between them. Only the SPI read word, which is held from the turnaround byte until it
is shifted out, takes the receiving spi_sclk period. Clock groups are not used.

mo_clk toggles on the falling edge of core_clk. The motion registers run on core_clk with an enable
that is high in the core cycle that starts half way through mo_clk's high phase, so the data changes
12.5 ns before the capturing rising edge of mo_clk and 4.17 ns after the previous one. Against the
port's 7.5 ns setup and 1.0 ns hold budget that leaves 5.0 ns and 3.2 ns before pad mismatch. The
two-cycle path that this implies is a multicycle path in the SDC, and the testbench asserts the
enable's phase against mo_clk on every byte. The enable comes from a rising-edge register that
toggles beside the divider, so it has a full core cycle to the motion registers. The divider's own
reset release, from the rising-edge core synchronizer, has half a cycle (4.17 ns) of recovery time.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree from its pad. IHP's Liberty limits every net, clock nets too, to a fanout
of 8, so the leaves are clusters of at most eight registers within 50 um, and the trunks have a buffer
every 100 um. Gated branches (the three lanes, the motion buffer and the FIFO entries) get trees of
their own below their clock gates, which the builder then balances against the free branch.

The ten SRAMs sit on a separate tree of their own, which is not balanced against the registers: in run
F1 the banks' clock pins were 2.2 to 2.4 ns from the core_clk pad and the bank-side registers 3.8 to
4.2 ns. We keep that skew on purpose. The SRAM's clock-to-output is 6.42 to 6.56 ns at the slow corner,
so on a balanced tree the read stage (SRAM to the lane read-data register) would have well under a
nanosecond for wire and mux, whereas the address and write data have several nanoseconds to spare and
gain hold margin from the early clock. At the fast corner the access takes 2.35 ns, more than the early
clock takes away, so the read-data registers keep their hold margin. ``make bank-latency`` reports each
bank's stages and slacks after routing (``runs/bank_latency.rst``). In G13j the SRAM clock pins are
1.74 to 1.90 ns from the pad at the slow corner and the core_clk registers 2.42 to 4.07 ns, 3.28 ns on
average. ``make clock-tree`` reports these insertion delays for each clock and corner
(``runs/clock_tree.rst``).

The port registers sit at the core_clk trees' leaves like any others. The sample capture registers
are the only sinks of sa_clk and sb_clk apart from the FIFO write sides, so their trees are short and
local to the south strip. The motion launch registers are on the free core_clk branch. Their data
passes the scan-out mux and an output pad (4.5 ns into 10 pF at the slow corner), and mo_clk passes
the same kind of pad after its divider, so the two pad delays cancel at the board.

mo_clk is a generated clock on its output port, core_clk divided by two from the falling-edge divider.
The SDC is read again after the tree is built, so that the port budgets follow the propagated clocks.

Resets and modes
----------------

``rst_n`` asserts asynchronously and is released through a reset synchronizer in each of core_clk,
sa_clk and sb_clk. The SPI bit counter and shift register are held in reset while ``rst_n`` is low or
``spi_cs_n`` is high, and after ``rst_n`` until the core has seen ``spi_cs_n`` high. The per-domain
resets are in :doc:`interface`.

The CONTROL resets assert asynchronously within their own domain, but the timer leaves preset and
clear arcs out, so a register that such a reset clears must not reach logic that runs on through it.
Every register at such a boundary is cleared on the clock instead: the CONTROL bit starts the clear
in its own cycle and the domain's synchronizer holds it until the release. This covers the motion
port, the mixer's heads and NCO phases, the accumulators' port state and hand-off, the coefficient
store's and banks' SRAM controls, the engine's sample and event outputs and the FIFO overflow
reports. ``make reset-crossings`` finds any register that breaks the rule.

The modes are func and shift. In shift, ``test_mode`` and ``scan_en`` are high and every pad clock
runs at 25 MHz. Scan is full, with eight chains of one clock domain each, so no chain needs a lockup
latch: five on core_clk and one each on sa_clk, sb_clk and spi_sclk. Scan inputs are
``sa_data[7:0]`` and scan outputs ``mo_data[7:0]``. The falling-edge flop that makes mo_clk stands at
the head of a core_clk chain, and the falling-edge spi_miso flop at the head of the spi_sclk chain. No
chain ends on a synchronizer's first stage. Clock gates are sg13g2_slgcp_1 behind ``ptx_clock_gate``,
with ``scan_en`` on the test enable. With ``test_mode`` high every internal reset follows ``rst_n``
directly.

Pads and die
------------

=====  ===========================================================================================
Edge   Pads, in order (south and north from the west, east from the south, west from the south)
=====  ===========================================================================================
South  sa_data[0..3], sa_clk, sa_frame, sa_data[4..7], IOVSS, IOVDD, VSS, VDD, sb_data[0..3], sb_clk,
       sb_frame, sb_data[4..7], IOVSS, IOVDD, VSS, VDD, mo_data[0..3], mo_clk, mo_valid, mo_data[4..7]
East   mo_cardiac_trig, mo_resp_gate, IOVDD, IOVSS, VDD, VSS
North  IOVSS, IOVDD, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n, core_clk, rst_n, test_mode, scan_en
West   VDD, VSS
=====  ===========================================================================================

Inputs use sg13g2_IOPadIn, the motion port, triggers and irq_n use sg13g2_IOPadOut16mA, and spi_miso
uses sg13g2_IOPadTriOut16mA. The board loads the motion port, the triggers and irq_n with 10 pF each.
spi_miso drives one host input and is loaded with 8 pF. Every input is driven as by an sg13g2_buf_4.

The 38 south pads set the die's width. With 80 um pads, 180 um corners and 140 um for the bond pads
and seal ring on each side, the die is 38 x 80 + 2 x 180 + 2 x 140 = 3,680 um wide, plus the I/O
fillers that the kit's supply pads need between them. The core sits 35 um inside the pad cells, so it
is 3,680 - 2 x (140 + 180 + 35) = 2,970 um wide. The die is then the core height plus 710 um high.

The pad list is mapped to the 64 QFN leads in the same counter-clockwise order, so no bond wires
cross. A QFN side has 16 leads, so the south pads also take the lower leads of the west and east
sides, and the VSS and IOVSS pads are proposed for down-bonds to the exposed paddle. The old pinout's
lead numbers are not known, so the package fit is an open item for the customer. On the package
that :doc:`pad_list` assumes, 8 of the south pads find no lead with the die centred, and 2 with the
die placed 1.546 mm north of the paddle's centre, at the cost of longer and steeper wires.

Floorplan
---------

::

    north pads:  IOVSS IOVDD  spi_*  irq_n  core_clk rst_n test_mode scan_en
   +-------------------+--------------------------------------+-------------------+
   | bank 3  (R0)      |  SPI, registers, coefficient SRAM    |  bank 7  (R0)     |
   |   channel B       |  normalizer, sequencer               |   channel B       |
   | bank 2  (MX)      |  lanes (soft)                        |  bank 6  (MX)     |
   | bank 1  (R0)      |  crossbar                            |  bank 5  (R0)     |
   |   channel A       |  mixer, FIFO read sides              |   channel A       |
   | bank 0  (MX)      |  accumulator SRAM (MX)               |  bank 4  (MX)     |
   | port A capture    |  port B capture                      |  motion launch    |
   +-------------------+--------------------------------------+-------------------+
    south pads:  [ port A ]  supplies  [ port B ]  supplies  [ motion port ]

The banks stand in a west and an east column, in facing pairs around a channel. The SRAMs' pins are
on their bottom edge, so the lower bank of a pair is mirrored (MX) and both pin edges face the
channel. The channel holds the bank-side registers and carries the two banks' 280 bus wires on
Metal3 and Metal5 towards the center. At 100 um they took about two thirds of its tracks on paper,
but the first routed pass (run F1 in ``runs/``) overflowed at the channels' mouths, where every bus
turns towards the lanes and meets the logic placed there. The channel is therefore 150 um, and soft
placement blockages keep it free of logic other than buffers. The SRAMs block Metal1 to Metal4, so
bank buses never cross a bank.

A column is 40 um of strip, four banks of 191.34 um, two channels of 150 um, two 20 um halos and
one 40 um gap between the pairs, about 1,185 um, which is the floor for the core height. The
center between the columns is 2,970 - 2 x 784.48 - 4 x 20 = 1,321 um wide and holds the logic at
about 60% density. A placement guide holds the lanes in a band between the bank columns during global placement
(``PTX_LANE_GUIDE``, on): the band lies against the coefficient SRAM's halo at a density of 0.50, and
global placement with it stops at an overflow of 0.3 for the detailed placer to finish (run G13n,
``runs/guide_13.rst``). The guided chip needs more wire than the unguided one (10.7% in run G13i) and
closes setup only with a move stage after the sizing stage (run G13j, ``runs/guide_16.rst``). The accumulator SRAM
faces north towards the mixer and away from port B's pads, and the coefficient SRAM sits north of the
lanes that it feeds. Port A's pads lie under the west column and the motion port's under the east
column, so a 40 um strip under each column holds the capture and launch registers with their local
clock trees.

Utilization is the standard-cell area, without fill, over the core area less the SRAMs and their
20 um halos. The target is 52%:

==========================================  ==============
Area                                        mm2
==========================================  ==============
Trial core, 2,970 x 1,100 um                3.267
Eight banks, 784.48 x 191.34 um             1.201
Accumulator SRAM, 702.83 x 136.97 um        0.096
Coefficient SRAM, 416.64 x 118.78 um        0.049
Halos of 20 um                              0.383
Free for standard cells                     1.537
Cells at 52%                                0.800
==========================================  ==============

The core height is fixed at RTL freeze from the placed cell area at 52%. The RTL was frozen after
run P3, which placed 1.913 mm2 of standard cells (123,451 instances, fill excluded) in a core of
2,989 x 1,773 um, or 52.9%. At 52% the cells need 3.679 mm2 of free core, so the core is 2,989.44 x
1,793.5 um, which the rows round to ``PTX_CORE_HEIGHT = 1798``:

=====================  ===========================  ==============
Outline                Corners (um)                 Area (um2)
=====================  ===========================  ==============
Die                    (0, 0) to (3700, 2508)       9,279,600
Core                   (355, 355) to (3345, 2153)   5,376,020
=====================  ===========================  ==============

Runs up to and including P3 and its routing used a core 1,775 um high.

After the freeze the RTL changed once, on the paths that the sign-off's setup report of the routed
R3 database named (commit 7d993da). The outline stayed as frozen. The reworked RTL has 83,441 logic
cells against 94,813, so the placed utilization of run P4 is 49.5%, while the routed database of run E4
reads 54.9% with its trees, repair buffers and antenna diodes. Of that growth, two points were tie
cells: the kit's only scan flop has a reset pin, so each flop without a reset has RESET_B tied high,
and the flow's tie repair gave every tied pin a tie cell of its own (10,472 in run R9). The ECO stage
now lets tied pins within a 50 um square share one tie cell, at most eight pins each, and the routed
database of run E9c reads 53.5%, as does the unguided final database M10 (its sizing stage changes six
cell sizes only). The guided final database G13j reads 53.9% (``make utilization``).

A second change after G13j registers each wide select of the lanes once per group of columns (design
review C11). It adds 93 flops, and its synthesized netlist has 83,334 logic cells. No layout has been
built from it yet.

Power
-----

A core ring on TopMetal1 and TopMetal2 is joined to the four VDD and four VSS pads. TopMetal1 straps
run north to south and TopMetal2 straps east to west over the whole core. Metal5 straps cross every
SRAM's Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and the Metal1 rails rise to TopMetal1 through
stacked vias. We estimate 80 to 120 mW, or up to 25 mA per core supply pad. Every strap and via must
stay within the technology LEF's DC current density, and the static drop within 3% of the supply.
