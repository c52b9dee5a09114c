Runs
====

Each run that decided something has a record beside this table. Slack is setup slack at the slow
corner in func mode with ideal clocks, as the flow reports it after the stage named. Area is the
standard-cell area.

=====  =========  ==============================  ==========  =========  =========  =======  ========  ===  ============================
Run    Commit     Stage reached                   WNS (ns)    TNS (ns)   Hold (ns)  Overflow DRC       LVS  Area
=====  =========  ==============================  ==========  =========  =========  =======  ========  ===  ============================
L1     351d222    per-unit synthesis, LANES 3-6   --          --         --         --       --        --   71,907 to 105,658 cells
P1     05e185a    placement, one setup pass       -1.04       -226       not run    not run  not run   --   1.72 mm2, 114,974 cells
S1     a65b24c+   synthesis settings compared     --          --         --         --       --        --   92,402 to 114,974 cells
P2     f163b4b    placement with setup repair     -4.47       -3,612     1 viol.    not run  not run   --   1.74 mm2, 91,858 cells
=====  =========  ==============================  ==========  =========  =========  =======  ========  ===  ============================

Records: ``lanes.rst`` (L1), ``placement.rst`` (P1), ``synthesis.rst`` (S1), ``placement_2.rst`` (P2).
Overflow, DRC and LVS need global and detailed routing, which no run has reached yet.
