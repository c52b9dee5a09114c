Second placement of ptx_top
===========================

Commit f163b4b, with the timing rework of the mixer, the lanes' control copies, the crossbar's ready
and the normalizer, and with Booth multipliers and ABC's speed script in synthesis, went through
``make place``. The core and die are those of the first placement (2,989 x 1,637 um in a 3,700 x
2,350 um die).

Synthesis gave 91,858 logic cells and 16,417 buffers and ties (``synthesis.rst``). Detailed
placement reported 3.08 mm2 of instances at 63% of the core area that the tool counts as free.

Timing before repair
--------------------

Right after detailed placement the worst setup slack at the slow corner was -9.26 ns (TNS -4,539 ns,
3,340 endpoints). The mixer, which led the first run at -9.62 ns, is down to -3.0 ns. The worst
groups of endpoints are now these:

=====================================================  ==========  ===========
Endpoints                                              Count       Worst (ns)
=====================================================  ==========  ===========
``gen_lane[*].u_lane/p0`` (32x16 product register)     111         -9.26
``gen_lane[*].u_lane/p1``                              110         -6.37
``gen_lane[*].u_lane/res_lo``, ``res_hi``              192         -6.35
``u_normalizer/m0_p_q`` (16x32 product)                33          -6.33
``u_normalizer/remainder_q`` (square root)             22          -5.06
``gen_lane[*].u_lane/acc0`` to ``acc3``                387         -4.55
``u_normalizer/reciprocal_q``, ``quotient_q``          2           -4.25
``gen_lane[*].u_lane/comb``, ``cov_step``              109         -3.97
``u_mixer/g_nco[*].pending_sin``                       26          -3.04
=====================================================  ==========  ===========

The products are formed in one cycle from registered operands. A 32x16 Booth multiplier with its
final adder does not fit in 8.33 ns at the slow corner, so the next RTL change is a second stage in
the lane's and the normalizer's multipliers (partial sums registered ahead of the final adder), with
the sequencer's lane controls moved one cycle to match.

Repair
------

The place stage now ends with ORFS's ``repair_timing`` on the detailed placement. A first attempt
with ``-repair_tns 100`` and hold repair had not finished its first iteration after 15 minutes on
3,340 endpoints and was stopped. With ``TNS_END_PERCENT = 0`` (worst path of each endpoint) the
repair took 13 minutes::

    [INFO RSZ-0040] Inserted 413 buffers.
    [INFO RSZ-0051] Resized 606 instances: 606 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 796 hold buffers.

==========================  ==============  ==============  ==============
Figure                      P1 (one pass)   P2, placed      P2, repaired
==========================  ==============  ==============  ==============
Worst setup slack           -1.04 ns        -9.26 ns        -4.47 ns
Total negative slack        -226 ns         -4,539 ns       -3,612 ns
Hold violations             not run         not run         1
Logic cells                 114,974         91,858          91,858
Utilization (specified)     53.5%           54.1%           not measured
==========================  ==============  ==============  ==============

The worst path after repair runs from the lane's operand register ``b0`` through the 32x16 product
into ``p0`` (-4.47 ns). In P1 the same path missed by 1.01 ns. The difference is ABC's speed script,
which took the cells below the size check's bar but maps these multipliers slower, so the size check
and the timing goal now pull against each other until the multipliers get their second stage.
Two reset paths follow: ``rst_n`` to the sequencer's ``port_state`` (-2.83 ns, a set_max_delay
group) and ``u_regs/reset_engine`` to the same registers (-0.13 ns).

The goal at placement is -0.42 ns, so this run misses it by 4 ns.


Checks
------

``signoff run signoff/ptx_top.toml --early`` on the detailed placement gave SIGNOFF PARTIAL with
lock, sdc (23 items), constrained (19) and exceptions (3) passed, over 51,219 timed endpoints. Its
note asks for a proof or assertion of the multicycle paths at ``flow/ptx_top.sdc`` lines 134 to 144
(motion port and spi_miso enable), which ``doc/verification.rst`` answers.

``scripts/check_floorplan.py`` passed on the same database, with every one of the 10,453 flops on
exactly one of the eight chains, and failed on ``tests/cases/floorplan_bad`` for the south pad order
and the upper banks' orientation.
