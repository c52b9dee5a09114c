Run T20: the first layout of the mended RTL
===========================================

Run T20 is ``make gds`` in the working build folder at commit 6d5ba60 on 12 threads, followed by the
sign-off's checks that give the recorded figures (``signoff run --only ... --record``), to renew
``signoff.csv`` ahead of a clean ``make signoff`` of the mended RTL. Its flow inputs differ from run
C19's in the RTL and the SDC:

* The motion port is cleared on its launch edge by an engine reset, and a sample counts at the launch
  of its last byte, with its number and cycle count kept through the reset.
* Frame starts that the slip rule drops count as activity for the link timeout.
* A coil's first product in a window is written and later ones added, so a frame cut by a new frame
  marker leaves no word of an older window; a window that misses a coil is invalid for its port.
* One window length N for both ports' windows of a snapshot.
* The SPI shifter stays in reset after ``rst_n`` until the core has seen ``spi_cs_n`` high.
* Every register whose output reaches logic that runs on through a CONTROL reset is cleared on the
  clock (``make reset-crossings``: 351 unsafe crossings on 4e9d047, none now), and the mo_clk divider
  has a reset synchronizer of its own.
* The SDC bounds the core_clk to sa_clk and sb_clk crossings by 8.333 ns, the shorter period, and
  ``spi_cs_n`` into the arming synchronizer by two core periods.

The build folder had run synthesis and placement of earlier commits of the same day. Two runs were
stopped in placement and restarted with the RTL or SDC mended: at commit fb8f2f3 the new
``spi_cs_n`` synchronizer missed its spi_sclk-to-core_clk bound by 3.21 ns (its 10 ns input budget
counts from the spi_sclk edge), and the mo_clk divider's half-cycle recovery from the enlarged core
reset tree was 0.70 ns short. T20 restarted from synthesis at 6d5ba60 with both mended (+0.01 ns
recovery at placement).

Stage times
-----------

From ``stage_times.txt`` (wall time, 12 threads). The machine was shared with the bench, coverage and
mutant runs of the new tests during placement and routing, and with a CI run (``.ci/run`` on a clean
clone of commit 8d6b9f3 with an empty HOME, ``nice``, which passed in 1,689 s) during the ECO and
sizing stages, so the times are longer than a clean run's would be and say little about it.

===========  ========  ========  ===========================================================
Stage        Start     Seconds   Notes
===========  ========  ========  ===========================================================
synth        18:13:09  284
floorplan    18:17:53  34
place        18:18:27  1,024     design repair 685 s
cts          18:35:31  211
route        18:39:02  4,320
eco          19:51:02  6,672     three func rounds and the shift-mode round
size         21:42:14  1,110     two rounds, neither resized a cell
gds          22:00:44  523       the flow's GDS, seal ring and fill
===========  ========  ========  ===========================================================

Estimate against extraction
---------------------------

The flow's own view after each stage (slow corner, its repair's last line), and the ECO rounds'
``worst slack`` lines on the sign-off's SPEF of the database before each round. The ECO rounds time
``scan_en`` free, so their hold lines include shift paths.

====================================  ==========  =========  =================================================
View                                  WNS (ns)    TNS (ns)   Worst endpoint
====================================  ==========  =========  =================================================
placement repair (estimate)           -1.214      -73.9      ``gen_lane[2].u_lane/comb[54]``
tree and its repair (estimate)        -0.647      -42.9      ``gen_lane[2].u_lane/comb[55]``
global routing and repair (GR est.)   -0.341      -26.7      ``u_normalizer/square_sum_q[30]``
routed, before ECO (extraction)       -0.180      --         hold -0.046 ns (shift: ``u_accum/acc_rd_data[5]``)
ECO round 1, its own view at end      +0.052      0          4 endpoints under the margin
after round 1 (extraction)            -0.279      --         hold -0.045 ns
ECO round 2, its own view at end      -0.269      -1.1       ``gen_lane[1].u_lane/part_lh[0][13]``
round 3, after removing 3 chains      +0.185      --         43 repair buffers removed; repaired to +0.202
shift-mode round (extraction)         +0.315      --         shift mode; hold +0.069 ns, nothing to repair
sizing stage (extraction, func)       +0.2027     0          hold +0.0690 ns, no cell resized (FLW-0960)
====================================  ==========  =========  =================================================

Placement read 0.66 ns worse than C19's (-0.557 ns on ``comb[55]``), on the lanes' adder paths that the
RTL change did not touch, but from global routing on every view was better than C19's, and the
third round ended where C19's did.

Sign-off checks
---------------

``signoff run signoff/ptx_top.toml -j 12 --record --only lock,design,bench,size,structure,crossings,
placement,macros,grid,routing,antenna,power,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals,record`` on T20's database and GDS (22:09 to 22:21 UTC). DRC, LVS, drop,
gate-level simulation, equivalence and the RTL match were not run, nor coverage and mutants (which
passed in ``make function`` on commit 712fa30, whose RTL is 6d5ba60's).

::

  OPEN  routing      5 of 6 items passed, 665 s
  PASS  slack        39 of 39 items passed, 295 s
  PASS  clocks       28 of 28 items passed, 464 s
  PASS  crossings    11 of 11 items passed, 92 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL ptx_top (not signed off): 20 passed; open: routing; not applicable: record; not run:
  coverage, mutants, gatesim, equiv, rtl, frozen, ir, drc, lvs, rebuilt, levels, faults

Setup +0.2027 ns (func, slow corner, ``u_normalizer/req_bank[1]`` to ``write_word_q[14]``), hold
+0.0690 ns at the fast corner in both modes (``gen_lane[0].u_lane/req_wdata[41]`` into the scan input
of ``u_normalizer/write_word_q[24]``), clock-pin slew 81 ps at the typical corner (at most 150), the
motion port's output setup +3.33 ns, 84,583 logic cells (98,289 after synthesis), 7.53 m of wire and
139.4 mW on the workload at the typical corner (an estimate, typical-only SRAM models). ``routing``
is open on its ``top_layer`` item alone, the 41 pad nets of the ``tool:`` row. The crossings check
passed with the new entries for ``spi_cs_n`` and the SPI slave's armed flag.

The figures went to ``signoff.csv`` (``--record``): setup 0.202678 ns, hold 0.069031 ns, 139.424 mW,
31 exceptions over 12,526 endpoints, where C19 had 30 over 10,981 (the new ``spi_cs_n`` bound and
the shorter crossing bound).

Own checks on T20: scan shift (8 chains, 13,136 flops), the four-state reset check, utilization
(53.9%), outline, signal layers (109,988 routed nets, none above Metal5), reset crossings, bank
latency (8 banks of 5 edges, no negative stage slack) and the clock tree passed. The bank latency
note that the check writes was not kept, since ``bank_latency.rst`` stays the design of record's.

A second sign-off run on T20 (``signoff run --only gatesim,equiv,rtl,lvs --out build/signoff/t20b``,
22:27 UTC on) gave:

::

  PASS  equiv        6 of 6 items passed, 195 s
  PASS  gatesim      24 of 24 items passed, 491 s
  FAIL  rtl          5 of 6 items passed, 1138 s
        fail registers: 1079 of 13058 registers' next states differ from the RTL:
        u_engine.gen_lane[0].u_lane.cova_low, u_engine.gen_lane[1].u_lane.cova_low,
        u_engine.gen_lane[2].u_lane.cova_low, u_accum.close_pipe[0], u_accum.g_port[0].alone_held
        and 1074 more

The bench passes on the synthesized and the final netlist from every start (gatesim), and the final
netlist equals the synthesized one (equiv), but the check that compares the final netlist with the
RTL fails, where C19 passed it. Of the 1,079 registers in ``points.txt``, 1,076 are unmatched (their
next state reads a register that the check paired with nothing), 3 differ (``cova_low`` of each lane)
and 5 are undecided. The unpaired registers include port state of the accumulators that the RTL names
through its packed arrays (``u_accum.frame_index``, ``g_port[p].quiet_held``, ``state_held``,
``lead_held``) and the netlist names by its generate blocks, the lanes' ``cova_low`` copies, and the
FIFO read pointers. The cause was found afterwards, with the same check (``--only rtl``, 2 threads) on floorplan
databases standing in for the final one: on T20's own floorplan database (``-D work=ctl``, 399 s) it
fails as above (1,081 of 13,062 registers), and on a synthesis of the same RTL in which the
accumulator's port state carries ``fsm_encoding = "none"`` it passes 7 of 7 items (475 s, five compare
points of the motion buffer resting on random runs). Yosys recodes each port's two-bit state one-hot;
in T20 it left four of port 0's new flip-flops unnamed (``u_accum._3215_`` to ``_3218_``), 13,136
flip-flops against 13,128 without the recoding, and the check paired neither port's state with the
RTL. The attribute changes nothing else in the RTL, and with it no register is left unproved, the lanes'
``cova_low`` included, so the other 1,000-odd points followed from the unpaired port state; the path
by which each did was not traced. A synthesis of C19's commit c0bc94d with the same flow also
recodes the state, but names all eight flip-flops, and C19 passed the check. Commit b1f87aa adds the
attribute; the chip is laid out again for it (trial T21). LVS was stopped unfinished at 22:58 UTC,
after its extraction, so it gives no result.

What failed or went unchecked
-----------------------------

* The sign-off's ``rtl`` check fails on T20 (above); its cause, the one-hot recoding of the
  accumulator's port state, is mended by commit b1f87aa, which needs a new layout.

* T20 is a trial in the working build folder, not a clean ``make signoff``: DRC, LVS, drop, current
  density, gate-level simulation, equivalence, the RTL match, the hand-off views and the pad list were
  not run on it. The clean run of the present commit is next and should repeat T20's layout, since the
  flow repeats exactly at 12 threads and the commits after 6d5ba60 leave the flow's inputs as they
  are.
* ``routing`` is open on the ``top_layer`` item (``tool:`` row), as in C19.
* Power rests on typical-only SRAM models and is an estimate.
* The stage times are those of a shared machine.
