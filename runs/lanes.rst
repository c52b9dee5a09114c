Lane count at the first synthesis
=================================

The sizing rule sets ``LANES`` (3 to 6) to the count whose logic cells, without buffers and ties,
come nearest the estimate of 32,000. Each unit was synthesized with Yosys (``read_slang``,
``synth``) and mapped by ABC to the slow-corner standard cells at 8,333 ps, module by module, on the
RTL of commit 351d222. The lane, the sequencer and the crossbar were counted at each lane count.

=====================  ========  ========  ========  ========
Unit                   LANES 3   LANES 4   LANES 5   LANES 6
=====================  ========  ========  ========  ========
Lanes (10,231 each)    30,693    40,924    51,155    61,386
Sequencer              8,339     8,193     8,380     8,444
Crossbar               5,247     6,171     8,016     8,200
Banks, coefficients    1,378     1,378     1,378     1,378
Normalizer             15,545    15,545    15,545    15,545
Front end, SPI,        10,705    10,705    10,705    10,705
registers, top
**Total**              71,907    82,916    95,179    105,658
=====================  ========  ========  ========  ========

Every count is far above the estimate, so three lanes come nearest and ``LANES`` is 3. The shortest
window then becomes 96 samples. Six lanes would also exceed 1.5 times the planned size that the
sign-off's size check allows (96,000).

A lane is about twice the planned 5,000 cells. Its two signed 32x16 multipliers alone take about
4,800 cells, and it holds 795 flip-flops (four 56-bit accumulators, the multiplier output registers,
operand and read-data registers). The normalizer, planned to run mostly on the lanes, is a unit of
its own with three multipliers, an iterative square root and divider and two CORDIC passes.
