Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each finding
below has its failing case, its severity, the fix that the design now carries (or the reason for
none) and the test or run that covers it. Bench runs are named as ``signoff`` names them
(``test=NAME``), model tests by their pytest name in ``model/test_model.py``.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - One half swap for two asynchronous ports: with port B 500 ns behind port A, port A's first
       words of the next frame land in the closing half or overflow the 8-entry FIFO.
     - high
     - Each port has its own frame counter and half select and swaps at its own Nth frame. The
       snapshot closes when every aligned port has swapped. The slip rule drops a frame of a port
       that runs a whole frame ahead.
     - ``test=offset320``, ``test=offset600``, ``test=ppm200``, ``test=reset_a``
   * - A2
     - A hardened lane with registered outputs makes bank access six cycles.
     - high
     - The chip is flat and the lane soft. The lane select sits in the crossbar ahead of the
       bank-side register, and no other register is on the bank paths.
     - The crossbar's fifth-edge assertion in every bench run, and the bank latency note from the
       placed and routed timing (``scripts/bank_latency.tcl``)
   * - A3
     - Broadcast reads collide with covariance write-backs in the banks in every other row block.
     - high
     - Shared operands come from the broadcast register file. Lanes read on even and write back on
       odd cycles.
     - ``test_access_plan`` for LANES 3 to 6, and the crossbar's conflict assertion in every run
   * - A4
     - The covariance update C - C/2^s + P grows by 2^s and overflows 32 bits.
     - high
     - Leaky-average form C + (P - C)/2^s with a saturating add.
     - ``test=fullscale`` (cov_shift 15, full-scale tone) and
       ``test_fullscale_covariance_does_not_saturate``
   * - A5
     - The sizing rule can pick three lanes while the throughput goal assumes four.
     - medium
     - The window minimum follows LANES (64, or 96 for three lanes), and an unfinished snapshot skips
       the next window and sets the overrun bit.
     - ``test=minwindow``, ``test=overrun``
   * - A6
     - Four hardened lanes do not fit the center and wall off Metal1 to Metal4.
     - high
     - Soft lanes. A placement guide for them is in the flow (``PTX_LANE_GUIDE``), off until a full
       run with it signs off. Without it the placer keeps the crossbar and one lane between the bank
       columns and puts the other two lanes north of the columns. A band centred between the SRAMs
       cost 0.12 to 0.42 ns of placed slack (runs 11 and 13); the band against the coefficient SRAM,
       with the guided global placement stopped at an overflow of 0.3 (G13n), keeps every lane
       between the columns at -0.355 ns placed and -0.415 ns after global routing, against -0.308
       and -0.420 without it (finding C12).
     - The placement run with its density and congestion pictures, global route with no overflow,
       runs G11, G11b (``runs/guide_11.rst``) and G13a to G13s (``runs/guide_13.rst``)
   * - A7
     - Each bank channel would carry every lane's request bus (432 wires in 416 tracks).
     - high
     - The lane select is made before the long wire, so a channel carries only its two banks' 280
       wires. Channels are at least 100 um.
     - Global route with no overflow in the channels; ``scripts/check_floorplan.py`` holds the channel
       height
   * - A8
     - spi_miso cannot be high-impedance on an output pad.
     - medium
     - ``sg13g2_IOPadTriOut16mA`` enabled while spi_cs_n is low, with the enable path constrained.
     - ``test=spi`` (high-impedance check) and the SDC's output enable path
   * - A9
     - spi_cs_n clears a write before the core takes it.
     - medium
     - spi_cs_n resets only the bit counter and shift register. The toggle and held word are reset by
       rst_n alone, and the least spacing is given.
     - ``test=spi`` (spi_cs_n raised 25 ns after the last edge, back-to-back transfers at 50 ns)
   * - A10
     - The 38 south pads cannot all bond to the south side of a 64-lead QFN.
     - high
     - The hand-off pad list maps every pad to a lead in order with wire length and angle, and
       proposes down-bonds for the ground pads. The package fit stays open for the customer.
     - The pad list in the hand-off, and the open item in the README

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With every coil's cardiac output j*m(t), the projection is purely imaginary, so its real part
       carries no motion and no trigger.
     - high
     - A leaky average of the squared projection gives twice the unknown phase, and the projection
       is turned back by half of it on the branch nearest the previous one before its real part is
       taken.
     - ``test_quadrature_cardiac_follows_motion``, ``test=review``
   * - B2
     - A zero eigenvector never recovers, because C times zero is zero.
     - high
     - The clear pass loads the unit vector of coil 0, and a zero norm selects the next coil's unit
       vector in rotation and flags the band invalid.
     - ``test_zero_start_recovers``, ``test=review``
   * - B3
     - The respiratory eigenvector locks to the static pilot carrier instead of the motion.
     - high
     - A slow per-coil mean is removed from the respiratory outputs before the covariance update and
       the projection.
     - ``test_static_carrier_respiratory_follows_motion``, ``test=review``
   * - B4
     - No rule realigns a port's window after that port alone is reset.
     - high
     - After its reset a port discards frames until the aligned port next swaps, and its coils are
       flagged invalid until then.
     - ``test_port_reset_realigns``, ``test=reset_a``, ``test=reset_b``, ``test=resets``
   * - B5
     - History samples clip for pilot tones above an eighth of full scale.
     - high
     - The history shift is ceil(log2 N) + 4 less a register gain of 0 to 4, with rounding and a
       sticky saturation bit.
     - ``test_history_headroom``, ``test=fullscale``
   * - B6
     - Covariance updates from weak signals round to zero.
     - high
     - A hashed dither, uniform in [0, 2^s), is added before the shift, so the mean update is exact.
     - ``test_weak_signal_builds_covariance``, ``test=review``

Findings of the design work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A port that rejoins after its own reset restarts its frame count at 0, so the slip rule sees
       the other port far ahead and drops every one of its frames.
     - high
     - The joining port takes the aligned port's count at the start of the window it joins.
     - ``test_port_reset_realigns``, ``test=reset_a``, ``test=reset_b``
   * - C2
     - A port whose link stops while it is still enabled holds the other port back for good, with
       no snapshot and every frame of the running port dropped.
     - high
     - A port that starts no frame for 256 core cycles loses its alignment and rejoins as after its
       own reset.
     - ``test_stopped_port_loses_alignment``, ``test=resets`` (stopped link)
   * - C3
     - Releasing a waiting port at the aligned port's swap or next coil 0 makes the join depend on a
       few nanoseconds at an offset of 0 ns, and on the mixer's port A priority: port A joined one
       frame late.
     - medium
     - The waiting port is released at coil 8 of the aligned port's last frame and joins with the
       frame that starts nearest to the aligned port's new window.
     - ``test=reset_a``, ``test=reset_b``
   * - C4
     - A lane synthesizes to about twice the planned 5,000 cells, so the sizing rule picks three
       lanes, and the locked 4,900-cycle goal, which assumes four lanes and a 64-sample window,
       cannot be met.
     - medium
     - LANES is 3 and the shortest window is 96 samples (7,372 whole cycles). The goal is now set
       for three lanes at 7,372 cycles, and the workload run measures 5,793.
     - ``runs/lanes.rst``, ``test=workload`` (FIGURE snapshot_cycles)
   * - C5
     - A reset synchronizer in core_clk releases the falling-edge mo_clk divider with only half a
       cycle of recovery time.
     - low
     - Kept, since half a cycle is enough: after the tree the recovery slack is +0.32 ns at the slow
       corner with placement parasitics (run C3). The motion registers' launch enable no longer
       comes from the divider but from a rising-edge register beside it, with a full cycle.
     - ``runs/placement.rst``, sign-off ``slack`` (recovery)
   * - C6
     - The bank buses leave their 100 um channels on Metal3 and Metal5 into logic that the placer
       packs up to the channels' mouths, and global routing overflows there (1,921 edges after 25
       rounds).
     - high
     - Channels of 150 um with soft placement blockages, so only buffers stand in them.
     - ``runs/first_pass.rst`` (F1), global routing of F2
   * - C7
     - The mixer's timing rework used two copies of the sine table, and the chip's synthesis rose to
       97,660 logic cells, over the size check's 96,000.
     - medium
     - One table serves the cosine and the sine: it is read with the angle inside the quadrant, and
       the quadrant swaps and negates its outputs.
     - sign-off ``size``, ``make cells``, the bench's every run
   * - C8
     - With ``test_mode`` free in the flow, rst_n reaches every flop through the reset bypass and is
       held to one core period, which the flow's repair cannot meet through a 10,000-load net.
     - low
     - The bypass is used only in shift mode, so outside functional mode rst_n is bounded by the
       40 ns shift period. In functional mode ``test_mode`` is held low and the path does not exist.
     - sign-off ``timing`` in modes func and shift
   * - C9
     - Icarus stops on a field select of an element of the sequencer's unpacked array of packed
       structures (``rtl/ptx_sequencer.sv``), so the four-state reset check cannot run on the RTL.
     - low
     - The check runs on the synthesized netlist with the kit's cell models, which is more
       pessimistic about unknowns than the RTL.
     - ``make xcheck``, ``make xcheck-bad``
   * - C10
     - An ECO round judges every net that its own repairs create or change on a placement estimate,
       so its last view and the sign-off differ: run E9c's last round read +0.202 ns after its repair
       and the sign-off -0.062 ns on one lane endpoint.
     - medium
     - A sizing stage after the ECO rounds (``make size``, ``flow/sizing.tcl``) changes cell sizes
       only, on the sign-off's own SPEF with no estimate, leaves cells on nets over 300 um at their
       size and runs twice, each time on a fresh extraction.
     - sign-off ``slack`` of run M10 (+0.020 ns), runs E9e and E9f (``runs/route_9.rst``)
   * - C11
     - The lanes' ``comb_pair`` register selects the operand of every product column through a
       buffer tree, 0.93 ns from its output to the mux select in run E9c, ahead of a 6 ns carry
       chain; the lane's longest path keeps 0.020 ns of setup slack at the slow corner (M10).
     - low
     - In G13j the same class kept 0.080 ns (``cova_low`` to ``cov_diff[32]``). Each lane now
       registers its wide selects (``comb_pair``, ``comb_sub``, ``cova_low``, ``acc_early_pair``,
       ``acc_early_load``, ``filt_pair``) once per group of eight or nine columns, 37 flops where
       there were six, and a keep attribute holds the copies apart in synthesis. In the synthesized
       netlist each copy drives 8 to 44 gate inputs of its own columns. No layout has been built
       from this RTL yet.
     - sign-off ``slack`` (worst path, func mode, slow corner); the bench runs, unchanged at 5,689
       snapshot cycles
   * - C12
     - The global placer charges every placement blockage of the core (2.04 mm2: SRAM halos and
       bank channels) to a guide region wherever the blockage lies, so the 1.1 mm2 lane region's
       free area came out negative and the placer diverged (GPL-0302, GPL-0307).
     - medium
     - While global placement runs with a guide, the blockages are held as locked instances of
       empty masters read from a LEF file (fixed instances are charged only to their own group), and
       the region is released after global placement (``flow/keepout.tcl``). With the guide off the
       hooks change nothing (run M11p: M10's placement byte for byte).
     - runs G11, G11b and M11p (``runs/guide_11.rst``), G13a to G13s (``runs/guide_13.rst``);
       ``make check-floorplan`` and ``make check-guide-bad``
   * - C13
     - With the lane guide on, the first ECO round on the routed chip stops inside OpenROAD's
       incremental global routing under the setup repair: a segmentation fault in
       ``grt::GlobalRouter::updateDirtyRoutes`` (R11b) and ``GRT-0703`` "No segment was found in the
       routing that connects to the pin position" after 1,602 repair iterations (G13). Run 9's
       rounds, on the unguided chip, never did. The routed databases hold the same libraries and
       blockages and no region or group.
     - medium
     - A fault of the tool, open. GRT-0703 is raised where the router joins two nets' routes at a
       buffer that the setup repair removed; with the guide on, the ECO's setup repair keeps every
       buffer (``-skip_buffer_removal``), and G13's first round then ran to its end; with the guide on
       the rounds also add no buffer (C14), and no round of G13f or the stages after it met the
       fault again. The fault itself stays in the tool. The guide is off again for the clean run
       (C18), where the rounds run as in run 9.
     - runs R11b (``runs/guide_11.rst``) and G13 (``runs/guide_13.rst``)
   * - C14
     - With the lane guide on, the centre between the bank columns is full once routed: the ECO's new
       nets detour around it (115 of 444 over twice their bounding box, up to 7 times; run 9: 20 of
       252), the sign-off reads them at up to 6 times the placement estimate that the repairs used,
       and the rounds do not converge (G13: -1.330 ns after the first round). Global routing showed
       the east half of the band over 80% of its Metal4 tracks in 18% of the cells (run 9: 3%),
       with no overflow.
     - medium
     - Closed by run G13j: the guide is on and the guided chip meets setup (+0.065 ns),
       hold (+0.083 ns) and the rest of the sign-off as M10 did (SIGNOFF OPEN under the same rows).
       Path there: a global-route estimate for the repairs stopped the design repair
       on OpenROAD's RSZ-0074 (G13e, taken out again). With the guide on, the ECO's setup repair
       sizes and swaps pins in every round without new buffers (``flow/eco.tcl``): the rounds then
       converged (G13f: -0.205 ns after two rounds), and the sizing stage's two rounds ended at
       -0.116 ns (G13f2), on misses in wires, not sizes: lane 0's accumulator path runs 0.46 ns slower
       than the same path in M10 through nets of up to three times the capacitance, and the divider's
       cells lie up to 590 um apart. A move stage after the sizing stage (``make move``) moves cells
       on the failing paths nearer their neighbours, at most 20 a round: its first round took the
       sign-off's extraction to -0.014 ns (G13i), its second to +0.065 ns (G13j). The guided chip
       keeps 10.7% more wire than M10 (G13i), and the move stage's own view drifts from the
       extraction (G13g, G13j), so a round's outcome is known only from the next extraction.
     - runs G13, G13e, G13f, G14a, G13f2, G13g, G13h, G13i, G13j (``runs/guide_13.rst``,
       ``runs/guide_14.rst``, ``runs/guide_15.rst``, ``runs/guide_16.rst``)
   * - C15
     - The flow's timing view before routing is about 0.4 to 0.5 ns optimistic against the
       sign-off's extraction: placed setup read -0.31 to -0.36 ns and the extraction of the routed
       chip before any ECO -0.71 (R9) to -0.91 ns (G13), so the repairs before routing worked on
       the wrong paths and three kinds of rounds after routing had to make up the rest. The
       platform's RC file has 2 ohm vias where the extraction has 20 ohm, and Metal5 at half the
       capacitance of the other layers.
     - high
     - Layer, via and placement wire RC fitted to the sign-off's extraction of G13j
       (``scripts/rc_fit.py``, ``flow/setrc.tcl``), read by every stage and by the ECO sessions. On
       the extraction's 20 worst endpoints the estimate's error fell from +0.49 to +0.04 ns at
       placement and from +1.42 to +0.27 ns at global routing. It reads pessimistic on some long
       nets (global-route TNS -157 against the extraction's -38).
     - ``runs/rc_calibration.rst`` (before and after on the same endpoints, trial T17a), the
       clean run's estimate against extraction per stage (``runs/clean_17.rst``)
   * - C16
     - Two path classes stay at the edge after every post-route round: the normalizer's square
       root and reciprocal step (``n2_q`` to ``remainder_q``, -0.116 ns in G13f2, +0.065 ns in
       G13j only after two move rounds), a 25-bit subtract whose borrow selects all 22 remainder
       bits in one cycle; and the lanes' wide selects (C11).
     - high
     - The normalizer's step takes three cycles, each with an 8-bit piece of the subtract, and the
       borrow selects in the last (3.11 ns against 4.73 ns in synthesis without wires). Results stay
       bit-exact, and the workload's snapshot rises from 5,689 to 5,793 cycles against 7,372. The
       lane selects are copied per column group (C11).
     - the bench's twelve runs (bit-exact against the model), sign-off ``slack`` of the clean run
       (``runs/clean_17.rst``)
   * - C17
     - The move stage's own view drifted from the extraction (-5.49 ns against -0.135 ns in G13j's
       first baseline), a round took one to two hours, and its 20-cell default was given in the
       environment.
     - medium
     - Off the chain to the GDS: ``make gds`` takes the sizing stage's result. ``make move`` stays as
       a trial target with its settings in the Makefile and scripts.
     - the Makefile's chain, the clean run (``runs/clean_17.rst``)
   * - C18
     - ``make signoff`` from an empty build folder took about eight hours on 8 threads with the guide
       on, longer than a working day with time to record the run.
     - medium
     - The thread count is fixed at 12 in the Makefile, the guide is off (M10's unguided flow closed
       with the ECO and sizing stages alone, and the guided chip carried 10.7% more wire), the move
       stage is off the chain (C17), and every stage writes its wall time to ``stage_times.txt``.
     - the clean run's stage times (``runs/clean_17.rst``)
   * - C19
     - The bench's ``pause`` run passed only by hand, since the sign-off allows twelve runs.
     - low
     - The pause scenario rides on the ``minwindow`` run, whose checks it does not touch, and
       ``ppm200`` takes the pause run's cov_shift, so the twelve runs keep twelve shifts.
     - sign-off ``bench`` (``test=minwindow``)
   * - C20
     - CI has not measured coverage since RTL freeze.
     - low
     - ``make function`` (and so CI) runs ``coverage`` with the bench and mutants, about 8 minutes at
       4 threads; lines 99.57%, branches 98.90%, the 15 missed branch arms listed in
       ``doc/verification.rst``.
     - ``.ci/run``
   * - C21
     - The sign-off's ``clock_skew_ns`` of 1.65 ns was read as the SRAMs' early branch mixed with the
       registers' skew.
     - low
     - ``make clock-tree`` gives each clock's insertion delay and skew at the slow and fast corners,
       the SRAM pins apart. On G13j the 1.650 ns is the registers' own spread (motion buffer at
       2.42 ns to the mo_clk divider at 4.07 ns), and the SRAM pins sit at 1.74 to 1.90 ns.
     - ``runs/clock_tree.rst`` (G13j), ``make signoff`` (clean run)
   * - C22
     - With the calibrated RC the tree's estimate judged some leaf wires short enough that the
       extraction reads too slow: in run C17 five far sinks of each of five port B FIFO entries' leaf
       nets read up to 175 ps of clock slew at the typical corner, against the sign-off's 150 ps
       (25 pins in each mode), and the sign-off's ``clocks`` check fails.
     - medium
     - The ECO rounds other than the last give the register clock pins over 0.17 ns at the slow
       corner (1.26 times the typical slew on these pins) a buffer of their own beside them
       (``flow/eco.tcl``, commit 6d11ca6), and the next round's extraction judges the new timing. Trial T17c on a
       copy of C17's second-round input, then the clean run C18: 9 buffers for 40 pins, and the
       sign-off's ``clocks`` passed 28 of 28 items.
     - sign-off ``clocks`` (slew at the typical corner), ``runs/clean_17.rst``, ``runs/clean_18.rst``
   * - C23
     - The ECO rounds repair hold in the flow's own mode (func clocks, ``scan_en`` free), where the
       sample ports carry their budgets to the forwarded clocks. The tester's 0 ns budget on
       ``sa_data`` and ``sb_data`` in shift mode is judged only by ``flow/shift_hold.tcl`` after the
       tree. In the clean run C18 the rounds' reroutes took 12 ps from the two hold delay cells on
       ``sb_data[7]``, and the sign-off read hold in shift mode at the fast corner at -0.006 ns into
       ``u_rx_b/data_q[7]`` (C17: +0.012 ns on the same path); its ``slack`` check failed on that
       endpoint alone.
     - high
     - After the func rounds, one more ECO round on a fresh extraction reads the SDC in shift mode and
       repairs hold alone (``PTX_ECO_MODE=shift`` in ``flow/eco.tcl``, ``scripts/eco_rounds.sh``).
       Trial T18s ran it on C18's final database (4 threads): 12 endpoints under the 0.08 ns
       margin in its view, 5 hold buffers, 270 nets rerouted; the sign-off's ``--only
       parasitics,slack,clocks,electrical`` then passed, hold +0.060 ns in both modes and setup
       +0.202 ns. Trial T18r ran the round through ``scripts/eco_rounds.sh`` and gave the same
       database byte for byte.
     - sign-off ``slack`` (hold in shift mode at the fast corner), ``runs/clean_18.rst``; the clean
       run C19 with the round: ``slack`` passed 39 of 39 items, hold +0.0596 ns in both modes at the
       fast corner (``runs/clean_19.rst``)
   * - C24
     - The ECO rounds scale the estimate of the nets that their repairs make by a wire factor (1.35)
       that was set from 15 buffers of run E8, before the RC calibration, and was not checked
       against the calibrated RC.
     - low
     - ``make eco-wire`` compares, net by net, the extraction of every net that the ECO and sizing
       stages made or changed with its unscaled placement estimate, and fails when more than 10% of
       the signal nets of 100 um and over exceed the factor. On C18: 24 of 671 (3.6%), median
       0.92 to 1.07; the resistance (1.66 times at the median over 300 um) and the slew step's clock
       nets (2.1 times) are not covered by the factor and are listed as weaknesses. Its bad case
       (``tests/cases/eco_wire_bad``) runs in CI.
     - ``make eco-wire`` (``runs/eco_wire.rst``), ``make eco-wire-bad``
