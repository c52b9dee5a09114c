Run 23: the clean make signoff of the mended RTL, to its end
============================================================

Run C23 is a second clean run of the flow inputs of run C22 (``clean_22.rst``), run so that
``make signoff`` would reach its end: C22's sign-off ended, but its own checks, hand-off views and pad
list, which follow it, had not when its record was written. C23 ran in a fresh clone of commit
bc45ef7 (flow inputs of b1f87aa, as in C22; the commits after b1f87aa change records and documents
only), with only ``PATH``, ``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in
the environment, on 12 threads (``NUM_CORES`` in the Makefile), from an empty build folder. It was
started as ``make gds`` at 15:40:58 UTC on 2026-12-27 and, when that ended, went on as
``make signoff`` in the same build folder, whose flow stages found their inputs unchanged; together
the two make up the recipe of one ``make signoff``.

C23 repeats C22 and T21. The ECO rounds' ``worst slack`` and FLW-09xx lines are T21's
(``trial_21.rst``: +0.005 ns after round 1, -1.470 ns on round 2's extraction, 12 chains of 307
repair buffers removed in round 3, +0.042 ns, the shift-mode round at +0.188 ns and hold +0.027 ns),
and so are the sizing rounds' (one buffer resized in each, ``comb[54]`` at +0.0956 ns in the round's
view). The sealed GDS has C22's size (219,895,468 bytes). The sign-off excerpt that
``scripts/signoff_excerpt.py`` writes from C23's output (checks, worst paths, figures) equals C22's but
for the durations of three checks, and the pad list and the bank latency note equal C22's but for the
run's name. C22's databases were not kept, so they were not compared byte for byte with C23's.

Stage times
-----------

From ``stage_times.txt`` (wall time, 12 threads). This machine is faster than C22's: the flow took
2 h 33 min 29 s against C22's 4 h 50 min 16 s. From 18:09 to 18:14 UTC
``signoff run signoff/ptx_top.toml -j 4 --only timing --out build/signoff/h23`` ran on the final
database beside the GDS stage (238 s, 8 checks passed, setup +0.0928 ns, hold +0.0705 ns).

===========  ========  ========  ===========================================================
Stage        Start     Seconds   Notes
===========  ========  ========  ===========================================================
synth        15:40:58  149
floorplan    15:43:27  17
place        15:43:44  833
cts          15:57:38  142
route        16:00:00  2,623
eco          16:43:43  3,928     func rounds, the shift-mode round, then the flow's report
size         17:49:11  1,216     two rounds, one buffer resized in each
gds          18:09:27  300       the flow's GDS, seal ring and fill
signoff      18:14:44  5,178     DRC 5,171 s, LVS 1,420 s, on 12 threads
own-checks   19:41:02  285       the nine own checks
views        19:45:47  106       views and their read-backs (failed, below), then the pad list
===========  ========  ========  ===========================================================

From an empty folder to the end of ``make signoff``: 4 h 6 min 35 s (15:40:58 to 19:47:33 UTC).

Sign-off
--------

``signoff run signoff/ptx_top.toml -j 12`` (signoff 1.6d) read, as C22's did:

::

  SIGNOFF OPEN ptx_top (not signed off): 29 passed; open: routing; not applicable: frozen,
  rebuilt, levels, faults

Every check that C22 passed passed again, ``record`` with 17 of 17 items against
``runs/signoff.csv``. ``routing`` is open on its ``top_layer`` item alone, the 41 pad nets of the
``tool:`` row, tried again here with the same 41 nets. Figures: setup +0.0928 ns (func, slow corner,
``gen_lane[2].u_lane/comb[54]``), hold +0.0705 ns (fast corner), 5,793 cycles a snapshot (goal
7,372), 98,068 cells after synthesis, 7.597 m of wire, 139.88 mW (an estimate, typical-only SRAM
models). The excerpt is ``signoff_excerpt.rst``.

Own checks
----------

All nine passed within ``make signoff``: scan shift (8 chains, 13,128 flops), xcheck, utilization
(53.7%), outline, bank latency (8 banks of 5 edges, no negative slack), current density, signal
layers (109,629 routed nets, none above Metal5), the clock tree at both corners and reset crossings.

Hand-off views
--------------

``make views`` within ``make signoff`` wrote every view, and the netlist, LEF and GDS read-backs
passed, but the model check failed at every corner on one port check, spi_cs_n's setup: design
5.4508 ns against the model's 8.5818 ns at the slow corner (+3,131 ps; +2,033 ps typical, +1,428 ps
fast). The design's worst spi_cs_n path is now the bound into the core's synchronizer that arms the
SPI slave (``set_max_delay -ignore_clock_latency``, added with the mended RTL), which no check arc of
the model can carry, and the check took the worst path of each port alone. So ``make signoff``
returned 2.

Commit cdc843c gives an input's ``set_max_delay`` bounds rows of their own, reported and not judged,
and judges the input's other paths, and ``views-check-bad`` gains a model with spi_cs_n's setup arc to
spi_sclk 50 ps late. At cdc843c, on C23's sign-off output and GDS (``make views`` in a clone whose
build folder is C23's, after the run, 63 s): every view written, netlist, LEF and GDS read back, and the
model within 0.1 ps of the full design on 53 port checks at each corner (tolerance 10 ps), spi_cs_n's
setup to spi_sclk among them (11.5704 ns on both); the bounds of rst_n, spi_cs_n and the scan inputs
on ``sa_data`` reported, the model reading up to 3.8 ns more slack on them than the design at the
slow corner. ``make views-check-bad`` then rejected each of its five broken views for the expected
reason. These are the hand-off views of record.

``make pad-list PAD_RUN="run C23"`` wrote ``doc/pad_list.rst``: PASS, 2 pads without a lead, 20 wires
beyond the assumed limits, as on C22 and C19. Without ``PAD_RUN`` the generator wrapped its header
comment so that its last words fell outside the comment (``make signoff``'s pad list); commit e294208
indents the continuation, and the file written with ``PAD_RUN="run C23"`` is the same at e294208.

``scripts/gds_picture.py --finish --width 800`` on C23's sealed GDS drew a picture equal byte for
byte to C22's (``img/ptx_top_sealed_c22.png``).

What is open
------------

* ``routing`` is open on the ``top_layer`` item (``tool:`` row), so the verdict is SIGNOFF OPEN and
  not PASS, as in C22 and C19.
* ``make signoff`` at bc45ef7 failed at its views step, for the reason above; at cdc843c the views
  pass on the same output, but ``make signoff`` has not been run again at that commit.
* Power and drop rest on typical-only SRAM models and are estimates.
