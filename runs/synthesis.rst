Synthesis settings and the size check
=====================================

The first full synthesis (``runs/placement.rst``) gave 114,974 logic cells, above the 96,000 that the
size check allows (1.5 times the planned 64,000). Each lane took about 18,000 cells, against 10,231 in
the per-unit count of ``lanes.rst``, which had used Booth multipliers and Yosys's generic ABC pass.
The flow skips that pass (it ran for over 37 minutes on the normalizer) and had no Booth encoding.

Two syntheses of the same RTL (the working tree after commit a65b24c, with the mixer's timing rework)
were compared, in ``build/ptx_top_booth`` and ``build/ptx_top_speed``:

=====================================  =============  ==================  ===========
Settings                               Logic cells    Buffers and ties    Area (mm2)
=====================================  =============  ==================  ===========
``-noabc``, ``ABC_AREA = 1`` (first)   114,974        8,505               3.67
``-noabc -booth``, ``ABC_AREA = 1``    106,352        9,100               3.62
``-noabc -booth``, ``ABC_AREA = 0``    92,402         16,611              3.72
=====================================  =============  ==================  ===========

The area includes the SRAMs and the pad cells. The flow now uses the last row, the only one below
the size check's bar. Its timing is judged at placement in the next run. Its lane is still about
16,000 cells with buffers, so the design stays far above the estimate of 32,000 cells.

On commit f163b4b the flow's synthesis gave 91,858 logic cells and 16,417 buffers and ties, and
``signoff run --only size`` passed with 91,859 cells against 96,000 (``synth_cells`` 108,320).
