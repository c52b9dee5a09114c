ECO rounds E6, E7 and E8 on the routed database of run 4
=============================================================

Both rounds work on the routed database of run 4 (flow inputs of commit 3c54a67 up to detailed
routing, ``6_final_route.odb``), with ``make eco-rerun`` and ``make gds-rerun`` on 8 threads, since the
stamps of the earlier stages no longer match the committed flow. E6 is one ECO round on R4's routed
database with ``flow/eco.tcl`` of commit cf42838, in ``build/e6``. E7 is a second round on E6's result
with ``flow/eco.tcl`` of commit fb710ae, in ``build/e7``; for it, E6's final database stands as the
routed input. Each round starts from the sign-off's extraction of its input.

A fresh run of the whole flow at commit cf42838 (R5, 6 threads, ``build/r5``) was stopped in detailed
routing to give the machine to E7. It had placed, built its tree and routed globally; its figures are
not recorded.

What changed in the ECO
-----------------------

E6 (commit cf42838):

* Tie cells of SRAM inputs move to their pins and their nets lose the antenna diodes (from commit
  6c29070): 2,022 ties moved, 2,011 diodes removed.
* Registers more than 200 um from the driver of an upper clock-tree net move to the nearest leaf
  buffer on that net: 12 registers, among them the two lane registers with 206 ps of clock slew in E4.
* The mo_clk divider flop takes drive 2, and a ``buf_8`` beside it drives the pad.
* Setup margin 0.2 ns (from commit 6c29070).

E7 (commit fb710ae):

* The round reads a placement estimate before the SPEF. In E6 the repairs had no parasitics source
  (EST-0027), so every net that they created or changed had no wire in their view: E6's own view
  ended at +0.03 ns (its 0.2 ns margin unmet), and the sign-off read -0.60 ns on a crossbar path
  through such a net (``u_xbar/_07863_``, a ``nand4_1`` with 2.54 ns of slew into the repeater
  ``wire27985``). With the estimate first and the SPEF over it, E7's view before its repairs
  equalled E6's sign-off to the picosecond (-0.600 ns, TNS -4.081 ns).
* The edits come before the parasitics: with a source set, the edits left invalid nets and the
  resizer stopped with EST-0104 (first try of E7).
* Clock leaf nets are held to the kit's fanout limit of 8 (E6 had moved registers onto two leaves that
  then drove 9): the register farthest from the leaf buffer goes to a leaf of the same clock with room
  within 150 um, or, where none has room, to a copy of the leaf buffer on the same parent net. E7 moved
  one register and gave four to one copy (``ptx_eco_clkleaf_1``).
* Bond pads move 4.5 um off their I/O cells in the database, and ``scripts/gds_finish.py`` bridges the
  gap on TopMetal2. E6 had moved them in the GDS alone, which the sign-off's LVS rejected (114 cells
  differ between the GDS and the database). ``gds_finish.py`` now stops on a bond pad that abuts its
  I/O cell; on E6's unsealed GDS it stopped so, and with the pads moved it drew 57 bridges.

What changed in the GDS finish
------------------------------

Commit cf42838, tested with the kit's own rule tables ``pad``, ``metalnfiller``,
``topmetal1filler``, ``topmetal2filler`` and ``offgrid`` (``run_drc.py``, flat, 33 minutes) on E4's
GDS finished anew: no Pad.fR, TM1Fil.c or filler off-grid marker remained; the only category left
was ``metal1_pin_Offgrid`` (8,704 markers), which the sign-off's deck did not report on E4 either.

* Free polygons are shrunk by 5 nm and snapped to the 5 nm grid before each fill pass, and no fill goes
  over the corner cells, whose 45-degree metal cut the free area off any grid (E4: 21,780 Metal3 to
  Metal5 fill shapes off grid, all around the north-east corner).
* TopMetal fill keeps 3.2 um from the bond pads (E4: five TM1Fil.c markers at 2.6 um).
* Bond pads stand 4.5 um off the I/O cells and are joined to them on TopMetal2 alone. The kit's I/O
  cells bring the pad net out on every metal as a 3 um stub with their rings 4 um further in, so a bond
  pad that abuts the stub exits by 3 um on every layer, under the recommended 7 um (Pad.fR, 57 markers
  a layer in E4). The TopMetal2 exit is now 7.5 um.

Results
-------

* E6, the ECO's view: setup -0.572 ns before its repairs, +0.033 ns after; 221 buffers inserted, 117
  cells resized, 18 hold buffers; 2,991 nets rerouted to no router violation, antenna rounds 29 nets
  to none.
* E6, sign-off: setup -0.600 ns on 23 of 26,669 endpoints, TNS -4.08 ns.
* E7, the ECO's view: setup -0.600 ns before its repairs, +0.110 ns after; 36 + 37 buffers, 28 cells
  resized, one hold buffer; 267 nets rerouted, antenna clean.
* E7, sign-off: setup -0.058 ns on 1 of 26,669 endpoints (below).

E6's sign-off (``build/signoff/e6``), against E4: hold, mo_clk's shift-mode output and clock slew at
typical now pass, and slew at the typical and fast corners has no miss (the tied SRAM inputs are
fixed). Open there: setup -0.60 ns (above), 90 slew and 38 capacitance misses at the slow corner on
nets that the repair itself made (with no parasitics in its view), the fanout of two clock leaf nets
(9), LVS (bond pads, above) and ``top_layer``.

E7's sign-off (``build/signoff/e7``, started with ``--record``) passed lock, design, size, bench,
structure, placement, antenna, crossings, coverage, grid, equiv, parasitics, corners, macros,
constrained, clocks, sdc, exceptions, gatesim and power. Slack and electrical stayed open: setup
-0.058 ns on one crossbar endpoint (``u_xbar/tag_index[0][66]`` to ``rsp_data[45]``, which the ECO's
view had at +0.110 ns), 4 slew misses at the slow corner (``wire28005/A`` 3.79 ns, at most 2.51) and
17 capacitance misses there (16 ECO buffers such as ``fanout28205/X`` at 328 fF, and spi_miso's pad),
spi_miso's pad alone at typical and fast; hold, fanout and the motion port met. The run was then
killed by the kernel's out-of-memory killer (12 GB resident) while its LVS and DRC decks ran beside
E6's DRC and E8's ECO, so routing, ir, mutants, rtl, LVS and DRC of E7 were not reported.

E6's DRC (``build/signoff/e6/drc``, 12,484 s) ended with no marker in any rule deck: main rules,
front end, wells, density and the six extra decks. It failed only its cell comparison, on the bond
pads that E6 had moved in the GDS alone.

E8
--

A third round on E7's result with the same ``flow/eco.tcl`` (commit fb710ae), in ``build/e8``. Its
view before the repairs equalled E7's sign-off (-0.058 ns); it inserted 3 buffers for slew and
capacitance and 16 for setup, resized 9 cells, and ended at +0.197 ns, rerouting 101 nets. Its
sign-off leaves DRC out (``--only`` every other check, ``build/signoff/e8``), since the DRC decks
cannot end before this record and E7's run showed that they do not fit in memory beside other runs.

E8's sign-off (``build/signoff/e8``): setup met at every corner, +0.007 ns at the slow corner (worst
endpoint ``gen_lane[1].u_lane/comb[55]``), hold met in both modes at every corner, and lock, design,
size, bench, structure, placement, antenna, grid, crossings, coverage, parasitics, corners, equiv,
constrained, clocks, sdc, exceptions, gatesim, power, mutants, ir, macros and rtl passed. Open: 4
slew misses at the slow corner (``wire28005/A`` 3.79 ns and ``u_sequencer/_08212_/Y`` 3.77 ns, at
most 2.51: the round's repair, now on the extracted parasitics, left them), 16 capacitance misses
there (15 ECO buffers such as ``fanout28034/X`` at 316 fF, and spi_miso's pad), spi_miso's pad at
typical and fast, and ``top_layer`` (the ``tool:`` row). The own checks on E8: scan-shift, xcheck,
outline and signal-layers pass; utilization fails at 54.7%.
