Layout run 4 (V4, P4, C4, G4, R4, E4)
=====================================

Run 4 took the RTL timing rework of commit 7d993da through the whole flow at the frozen core height
of 1,798 um, on 8 threads. The flow inputs are those of commit 3c54a67 up to detailed routing. The ECO
round read ``flow/eco.tcl`` and ``flow/ptx_top.sdc`` as of commit 9c37d3d, whose scan-input
constraints for the flow mode it therefore already used. The sign-off figures below come from
``build/signoff/t4`` (slack, clocks, electrical, corners) on the database after the ECO round.

Why the rework
--------------

The sign-off of R3 missed setup by 1.25 ns on 420 endpoints. Grouped by register, the misses were the
mixer's sine table read (-1.25 ns), the crossbar's bank select into the banks' write data (-1.02 ns,
132 endpoints), the lanes' partial products (-0.92 ns, 110 endpoints) and 20 groups in the
normalizer (-0.70 ns and less). The RTL was changed only on those paths:

* the sine table is stored as eight 64-entry segments read with six address bits and registered,
  and the quadrant picks the segment a stage later, so no subtraction sits in front of the cosine;
* the lanes' multiplier operands are Booth-coded in the operand stage, and each partial product is a
  carry-save tree with one final add;
* each lane registers a one-hot bank select beside ``req_bank``, and the crossbar no longer ranks the
  lanes, so a bank's request is a plain OR of flop outputs ahead of its register;
* the normalizer's products are carry-save, its shift and trigger decisions are registered a cycle
  earlier, and a CORDIC step takes three cycles.

The bench stayed bit-exact. The snapshot now takes 5,689 cycles (5,652 before), still inside the
7,373 cycles of the 96-sample window. Logic cells fell from 94,813 to 83,441, mostly in the lanes.

V4 ran the old RTL with the new flow settings to check the pad ring at the 2,508 um die and the
shift-mode hold step. It placed at -1.10 ns and reached -0.64 ns after the tree, then spent 96 minutes
in global routing and was stopped in detailed routing once run 4 had passed it.

Flow changes
------------

* The end pads of each row move by a few um until every gap can be closed with the I/O fillers. The
  CI run before this stopped with ``PAD-0030 Unable to fill gap completely 1990.000um -> 2188.000um in
  row IO_EAST``, since the filler cells fill a gap from the widest down and a 198 um gap leaves 1 um.
* After the tree, ``flow/shift_hold.tcl`` repairs hold in shift mode in a session of its own, because
  OpenSTA has no way to drop one mode's constraints. On the R3 tree it found 23 scan inputs at
  -2.84 ns and inserted 51 buffers.
* Hold margin 0.08 ns and a 20% slew and capacitance margin.
* After the tree, the motion port is left to sign-off. With both corners in one session, mo_clk's
  latency mixes them, and on R3 the flow read mo_data[3] at -1.27 ns in setup and mo_resp_gate at
  -3.59 ns in hold, where sign-off had +4.08 ns and no hold miss.
* An ECO stage between routing and GDS: the sign-off extracts the routed database, and
  ``flow/eco.tcl`` repairs slew, capacitance, setup and hold on that SPEF, reroutes the touched nets
  and repairs antennas.

Results
-------

=====  ==============================  ==========  =========  ===========  =======================
Stage  Step                            WNS (ns)    TNS (ns)   Hold bufs    Note
=====  ==============================  ==========  =========  ===========  =======================
P4     placement with repair           -0.31       -1.7       315          -2.32 before repair
C4     tree, setup and hold repair     -0.22       -2.4       1,060 + 54   54 in shift mode
G4     global routing with repair      -0.48 (GR)  -24.8      162          0 overflow, 21.5 min
R4     detailed routing                --          --         --           0 violations, 0 antenna
E4     ECO on the sign-off's SPEF      -0.57 to    -6.5 to    18           692 nets rerouted
                                       -0.25       -0.3
=====  ==============================  ==========  =========  ===========  =======================

Detailed routing took 1 h 41 min including its antenna round. The ECO found 106 slew, 212
capacitance and 48 fanout misses on the extracted parasitics and inserted 221 buffers, took setup from
-0.572 ns (45 endpoints) to -0.252 ns (one endpoint) in its own two-corner view, and fixed five hold
misses on scan inputs (-1.69 ns). Its routing went from 7,722 violations to none in four passes, and
one antenna round took 24 nets to none.

Sign-off of E4, against R3:

======================================  ======================  ======================
Item                                    R3                      E4
======================================  ======================  ======================
setup, func, slow                       -1.25 ns, 420 ends      -0.42 ns, 12 ends
setup TNS, func, slow                   -137 ns                 -1.72 ns
hold, every mode and corner             -2.67 ns (shift)        +0.081 ns
mo_clk output, shift, slow              -0.20 ns                -0.27 ns
slew misses, slow                       530                     81
capacitance misses, slow                306                     38
clock slew at typical                   162 ps, 3 pins          206 ps, 2 pins
utilization of the routed database      58.2%                   54.9%
======================================  ======================  ======================

The worst setup path is now inside a lane (``b1[3]`` to ``part_hl[0][40]``). The ECO's own view had
it at -0.25 ns, so its setup margin of 0.05 ns was too small against sign-off's single-corner timing.

What is left
------------

* Most slew misses are tied SRAM inputs (for example bank 6 ``A_BM[40]`` at 1.22 ns against 0.60 ns).
  Their tie cells stand outside the 20 um halo, and ``flow/route.tcl`` put an antenna diode on each of
  these nets, although a tie cell's output already gives the net a diffusion. The others are fanout
  buffers in the crossbar, such as ``fanout28098`` (a ``buf_1`` with eight loads, 480 fF), that the
  ECO's repair left.
* ``spi_miso``'s pad sees the locked 10 pF plus its own 0.25 pF, beyond its tables.
* The next ECO round needs a larger setup margin, and the flow needs diodes only on driven nets.

ECO trial E5
------------

``flow/eco.tcl`` of commit 6c29070 was run once more on the E4 database with E4's sign-off SPEF, on
6 threads, in ``build/e5``. It moved 2,022 tie cells to their SRAM pins and removed 2,011 antenna
diodes from tied inputs, after which the repair found 29 slew and 140 capacitance misses (106 and
212 in E4's round) and inserted 31 buffers. With a setup margin of 0.2 ns it took the worst setup
from -0.417 ns, the sign-off's figure, to +0.028 ns over that margin, and found no hold miss. The
router rerouted 2,456 nets to no violation, and antenna rounds followed. E5 had no sign-off run
before the end of this record.
