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
=================  ========================================================================================

A frame in whose middle a port reset is set is lost. Frames up to and including the one in whose
middle it is cleared are lost too, and the port's NCO phase restarts at 0 with the next frame. An
engine reset keeps the NCO phases running.
