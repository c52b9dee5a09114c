Runs
====

Each run that decided something has a record beside this table, and ``history.rst`` tells how the
design of record came about, with the reasons behind the open and closed items. Slack is setup slack
at the slow corner in func mode with ideal clocks, as the flow reports it after the stage named.
Area is the standard-cell area.

=====  =========  ==============================  ===========  =========  =========  ========  ========  ===  ============================
Run    Commit     Stage reached                   WNS (ns)     TNS (ns)   Hold (ns)  Overflow  DRC       LVS  Area
=====  =========  ==============================  ===========  =========  =========  ========  ========  ===  ============================
L1     351d222    per-unit synthesis, LANES 3-6   --           --         --         --        --        --   71,907 to 105,658 cells
P1     05e185a    placement, one setup pass       -1.04        -226       not run    not run   not run   --   1.72 mm2, 114,974 cells
S1     a65b24c+   synthesis settings compared     --           --         --         --        --        --   92,402 to 114,974 cells
P2     f163b4b    placement with setup repair     -4.47        -3,612     1 viol.    not run   not run   --   1.74 mm2, 91,858 cells
F1     ad6a4bb    detailed routing, stopped       -9.44 (GR)   -18,892    fixed      85        0 (DRT)   --   362 antenna violations
P3     62dab17    placement with setup repair     -0.67        -125       fixed      --        --        --   1.91 mm2, 123,451 cells
C3     62dab17    tree, setup and hold repair     -0.77        -48        fixed      --        --        --   599 hold buffers
G3     62dab17    global routing with repair      -0.87 (GR)   -192       fixed      0         --        --   0 antenna violations
R3     62dab17    routed, sealed GDS, sign-off    -1.25 (SO)   -137       -0.029     0         0 (DRT)   --   2.10 mm2, 132,290 cells
V4     458d30b    detailed routing, stopped       -0.64        -74        fixed      --        --        --   old RTL, new flow settings
P4     3c54a67    placement with setup repair     -0.31        -1.7       fixed      --        --        --   83,441 logic cells
C4     3c54a67    tree, setup and hold repair     -0.22        -2.4       fixed      --        --        --   1,114 hold buffers
G4     3c54a67    global routing with repair      -0.48 (GR)   -24.8      fixed      0         --        --   0 antenna violations
E4     9c37d3d    routed, ECO round, sealed GDS   -0.42 (SO)   -1.72      +0.081     0         0 (DRT)   --   54.9% of the free core
E6     cf42838    ECO round on R4, sealed GDS     -0.60 (SO)   -4.08      met        --        0 (DRT)   no   54.7% of the free core
E7     fb710ae    second ECO round, sealed GDS    -0.06 (SO)   -0.058     met        --        0 (DRT)   --   54.7% of the free core
E8     fb710ae    third ECO round, sealed GDS     0.007 (SO)   0          met        --        0 (DRT)   --   54.7% of the free core
P9     61a005a    placement with setup repair     -0.31        -1.7       fixed      --        --        --   83,441 logic cells
C9     61a005a    tree, setup and hold repair     -0.22        -2.4       fixed      --        --        --   1,112 hold buffers
G9     61a005a    global routing with repair      -0.42 (GR)   -19.5      fixed      0         --        --   0 antenna violations
R9     61a005a    detailed routing                -0.71 (SO)   -4.20      +0.069     0         0 (DRT)   --   54.6% of the free core
E9b    ad1937f    two ECO rounds on R9, GDS       -0.17 (SO)   -0.17      +0.074     --        0 (DRT)   --   slew and cap met
E9c    242b35e    third ECO round, sealed GDS     -0.062(SO)   -0.062     +0.080     --        0 (DRT)   --   53.5% of the free core
M9     2bd3279    ECO stage on R9, stopped        +0.126 (V)   --         --         --        --        --   second round, before routing
E9e    93d650a    sizing round on E9c             +0.0015(SO)  0          +0.081     --        0 (DRT)   --   3 cells resized
E9f    c5213e8    two sizing rounds on E9c        +0.020 (SO)  0          +0.081     --        0 (DRT)   --   6 cells resized
M10    8c26995    make signoff from R9's stage    +0.020 (SO)  0          +0.081     --        0 (DRT)   yes  53.5% of the free core
G11    dd42945    placement, lanes and crossbar   -0.73        -13.7      fixed      --        --        --   lane guide trial
G11b   dd42945    global routing, lanes guided    -0.63 (GR)   -26.7      fixed      0         --        --   -0.43 placed, TNS -1.1
R11b   dd42945    routed G11b, ECO crashed        -1.88 (SO)   -117.6     +0.021     0         0 (DRT)   --   guide on; grt segfault in ECO
G12    593bc82    placement, lanes and channels   -0.36        -6.4       fixed      --        --        --   bank guide trial, 4 threads
G12b   593bc82    placement, channels, stopped    --           --         --         --        --        --   gpl diverged (GPL-0323)
M11p   dd42945    placement, guide off            -0.31        -1.7       fixed      --        --        --   M10's placement byte for byte
G13a   612dc89    placement, centred band 0.50    -0.59        -27.8      fixed      --        --        --   guide trial, 4 threads
G13r   612dc89    global routing, stopped         -0.38        -6.2       fixed      --        --        --   centred, stop 0.3; GR overflow
G13r5  612dc89    placement, centred, stop 0.5    -0.28        -27.9      fixed      --        --        --   guide trial, 4 threads
G13n   612dc89    global routing, north band      -0.42 (GR)   -18.7      fixed      0         --        --   -0.36 placed, TNS -5.2
G13s   612dc89    placement, G13n then unguided   -0.27        -0.5       fixed      --        --        --   lane 0 left the band (67%)
R13    612dc89    ECO round 2, stopped            --           --         --         0         0 (DRT)   --   M10 byte for byte to route
G13    28cbb46    routed, ECO round 1 stopped     -0.91 (SO)   -37.3      +0.059     0         0 (DRT)   --   guide on; ECO rerun: -1.33 after round 1, stopped
G13e   56e79d7+   ECO on G13, stopped             --           --         --         --        --        --   RSZ-0074 in design repair
G14a   bcce1ae+   placement, north band 0.40      -0.49        -31.0      fixed      --        --        --   43% more wire than G13n
G13f   a895d34+   ECO rounds, sizing, stopped     -0.197(SO)   -1.06      +0.083     --        0 (DRT)   --   -0.123 after sizing (V)
G13f2  2d0f8c8    second sizing round on G13f     -0.116(SO)   -0.350     +0.083     --        0 (DRT)   --   10 cells resized
G13g   b4dcf46    move round 1 on G13f2, stopped  --           --         --         --        --        --   63 moves of 43 cells; view drifted
G13h   b4dcf46    move round, 20 cells, on G13f2  -0.006(SO)   -0.006     +0.083     --        0 (DRT)   --   3 cells flipped (PSM-0069)
G13i   db196f2    move round 1 on G13f2, signoff  -0.014(SO)   -0.014     +0.083     --        0 (DRT)   yes  SIGNOFF FAIL: slack, record
G13j   db196f2    move round 2 on G13i, signoff   +0.065(SO)   0          +0.083     --        0 (DRT)   yes  53.9% of the free core
T17a   14f5481    tree, stopped in global route   -0.477       -16.0      fixed      --        --        --   calibrated RC, 8 threads
C17    4e03514    make signoff from empty         +0.203 (SO)  0          +0.012     0         0         yes  SIGNOFF FAIL: clocks (slew)
T17e   4e03514    ECO round 2 of C17, stopped     -0.381 (V)   -2.1       --         --        --        --   wire factor 1.0 on C17's input
T17c   6d11ca6    ECO round 2 of C17, clock step  -0.442 (SO)  -0.442     +0.008     --        --        --   clock slew met; chain left
T17c3  6d11ca6    last ECO round on T17c          +0.199 (SO)  0          +0.007     --        --        --   slew met, clocks pass
C18    d788c3e    make signoff from empty         +0.203 (SO)  0          -0.006     0         0         yes  SIGNOFF FAIL: slack (shift hold)
T18s   330d654    shift hold round on C18         +0.202 (SO)  0          +0.060     --        --        --   5 hold buffers; slack passes
T18r   330d654    shift round, size, sealed GDS   +0.202 (SO)  0          +0.060     --        not run   yes  T18s's ECO database, byte for byte
C19    c0bc94d    make signoff from empty         +0.202 (SO)  0          +0.060     0         0         yes  SIGNOFF OPEN: routing (tool:)
T20    6d5ba60    mended RTL, make gds, figures   +0.203 (SO)  0          +0.069     0         not run   --   trial; record renewed
T21    b1f87aa    state code kept, make gds       +0.093 (SO)  0          +0.071     0         0         yes  trial from empty; record renewed
C22    6175774    make signoff from empty         +0.093 (SO)  0          +0.071     0         0         yes  SIGNOFF OPEN: routing (tool:)
C23    bc45ef7    make signoff from empty, end    +0.093 (SO)  0          +0.071     0         0         yes  SIGNOFF OPEN: routing (tool:)
=====  =========  ==============================  ===========  =========  =========  ========  ========  ===  ============================

Records: ``lanes.rst`` (L1), ``placement.rst`` (P1), ``synthesis.rst`` (S1), ``placement_2.rst`` (P2),
``first_pass.rst`` (F1), ``placement_3.rst`` (P3, C3, G3). From P3 on, slack is the flow's own, with the
tree propagated after C3 and global-routing parasitics (GR) in G3, in the flow's mode with ``scan_en``
and ``test_mode`` free. F1 repaired no setup on purpose. R3's slack is the sign-off's (SO), func mode
at the slow corner for setup and the fast corner for hold, on extracted parasitics; its record is
``route_3.rst``. Run 4 (V4 to E4) is recorded in ``route_4.rst``. E4's slack is the sign-off's after
the ECO round on the routed database. The ECO rounds E6, E7 and E8 on R4's routed database, and the
stopped fresh run R5, are recorded in ``eco_6.rst``; E6's LVS failed on bond pads moved in its GDS
alone. Run 9 (P9 to E9c), the whole flow from an empty build folder with ``make``, its ECO rounds and
the lane guide trial are recorded in ``route_9.rst``; R9's slack is the sign-off's view at the start
of the first ECO round, and M9's (V) is that of its second round's own view after its repair. E9e and E9f are trials of the sizing
stage on E9c (``build/e9e``, ``build/e9f``). M10 is ``make`` at the committed stages from a copy of
R9's work folder: its three ECO rounds give E9c byte for byte, its two sizing rounds E9f byte for
byte, and its full sign-off was the run of record until G13j (``signoff_excerpt_m10.rst``). The lane guide's runs G11, G11b, R11b, G12, G12b and M11p
(flow inputs of commit dd42945; G12 and G12b with the bank guide block of commit 593bc82) are recorded in ``guide_11.rst``. Run 13's
guide trials G13a to G13s (flow of commit 612dc89 with trial settings, 4 threads) are recorded in
``guide_13.rst``. R13 is ``make signoff`` from an empty build folder at commit 612dc89 (guide off, 8
threads): its floorplan, placement, tree and detailed-routing databases equal M10's byte for byte
(the global-routing database differs in its bytes, not in its log), and its first ECO round's log
equals M10's line for line; it was stopped in the second ECO round to free the machine. G13 is
``make signoff`` from an empty build folder with the guide on (commit 28cbb46 with
``PTX_LANE_GUIDE = 1``), recorded in ``guide_13.rst``. Run 14 (``guide_14.rst``) worked on G13's routed
database with the guide on: G13e (the ECO of commits 883189c to 56e79d7, taken out again by 8fefb7f)
stopped before its first repair; G13f (the ECO of commit a895d34, run as commit 2d0f8c8 of the guide's
trial line, whose flow inputs differ from it only in ``PTX_LANE_GUIDE = 1``) ran its three ECO rounds and was
stopped in the sizing stage; its slack is the sign-off's after the third round, TNS after the second,
and the sizing stage's own view (V) after its second round. G14a is a placement trial (4 threads,
``PTX_LANE_GUIDE_DENSITY = 0.40`` in the environment), stopped in the tree stage. Run 15
(``guide_15.rst``) went on from G13f: G13f2 is its sizing stage's second round run to its end
(commit 2d0f8c8 of the trial line; slack and TNS of the sign-off's extraction of its result), and
G13g the trial move stage (``make move``, commit b4dcf46 of the trial line) on G13f2, stopped by hand
in its first round before any routing, with no database written; G13h the same stage at most 20
cells (``PTX_MOVE_CELLS=20``, one round), routed, whose flow report stopped on three moved cells
flipped against their rows (slack and TNS of the sign-off's extraction, ``--only parasitics,slack``). Run 16
(``guide_16.rst``) ran the fixed move stage (commit db196f2 of the trial line, flow inputs of commit
864ebda) on G13f2: G13i its first round, given its GDS and a full sign-off in a work folder of its
own (4 and 6 threads), and G13j its second round on G13i's result, given its GDS and the full
sign-off of record (``--record``, 10 threads); slack and TNS of their sign-offs.
Run 17 (``clean_17.rst``) is the clean ``make signoff``: T17a the flow of the calibrated RC and the lane
select copies up to the tree (stopped in global routing to free the machine), C17 ``make signoff`` from
an empty build folder at commit 4e03514 in a fresh clone (12 threads), and T17e a replay of C17's second
ECO round on a copy of its input with ``PTX_ECO_WIRE_FACTOR=1.0`` (4 threads), stopped in its routing;
its slack is the round's own view (V). T17c replays the same round with the clock slew step of
``flow/eco.tcl`` (4 threads), with the sign-off's ``--only parasitics,slack,clocks`` on its result;
its setup miss runs through the repair-buffer chain that only the last round removes. T17c3 runs the
last round on T17c's result, with the sign-off's ``--only parasitics,slack,clocks,electrical``. C17's slack is its sign-off's; it took 4 h 59 min in all.
Run 18 (``clean_18.rst``) is the clean ``make signoff`` with the ECO's clock slew step: C18 ``make
signoff`` from an empty build folder at commit d788c3e in a fresh clone (12 threads), whose slack is
its sign-off's; T18s the hold round in shift mode (``flow/eco.tcl`` with ``PTX_ECO_MODE=shift``, 4
threads) run by hand on C18's final database with C18's sign-off SPEF, and the sign-off's ``--only
parasitics,slack,clocks,electrical`` on its result; T18r the same round through
``scripts/eco_rounds.sh`` (``ECO_ROUNDS=0``, ``make eco-rerun``, 4 threads) from C18's final
database, with its own extraction; its database equals T18s's byte for byte. T18r then ran the
sizing and GDS stages (``make size-rerun``, ``make gds-rerun``, 12 threads) and the sign-off's
checks of the layout but DRC (13 passed, ``routing`` open under the ``tool:`` row).
Run 19 (``clean_19.rst``) is the clean ``make signoff`` with the shift-mode hold round: C19 ``make
signoff`` from an empty build folder at commit c0bc94d (release 1.0) in a fresh clone (12 threads),
whose slack is its sign-off's; it took 4 h 45 min in all, and its final database equals T18r's byte
for byte.
Run 20 (``trial_20.rst``) is the first layout of the mended RTL: T20 ``make gds`` in the working
build folder at commit 6d5ba60 (12 threads) and the sign-off's figure checks with ``--record``, whose
slack is its sign-off's (20 checks passed, ``routing`` open under the ``tool:`` row; DRC and LVS not
run).
Run 21 (``trial_21.rst``) lays out the same RTL with the accumulator's port state kept two-bit in
synthesis: T21 ``make gds`` from an empty build folder at commit b1f87aa in a fresh clone (12
threads), then the sign-off's figure checks with ``--record``, gate-level simulation, equivalence and
the RTL match, whose slack is its sign-off's, and in a third run the checks that read the GDS (DRC
with no marker, LVS 26 of 26, drop, grid, macros; ``routing`` open under the ``tool:`` row).
Run 22 (``clean_22.rst``) is the clean ``make signoff`` of the mended RTL: C22 ``make signoff`` from an
empty build folder at commit 6175774 (flow inputs of b1f87aa) in a fresh clone (12 threads). Its
flow took 4 h 50 min, its final database equals T21's byte for byte and its sealed GDS differs only
in date stamps; its sign-off read SIGNOFF OPEN on the ``tool:`` row alone, with DRC and LVS
passing.
Run 23 (``clean_23.rst``) ran C22's flow inputs again at commit bc45ef7, from an empty build folder
in a fresh clone (12 threads), to the end of ``make signoff`` in 4 h 7 min on a faster machine: the
same ECO and sizing lines, the same sign-off verdict (SIGNOFF OPEN on the ``tool:`` row alone) and
the same figures and worst paths. Its views step failed on the model check's spi_cs_n setup, and at
commit cdc843c the views pass on C23's output.
