Sign-off excerpt of run G13j
============================

Written by ``scripts/signoff_excerpt.py`` from the sign-off's output of run G13j (signoff 1.6d). Verdict: ``OPEN``.

Checks
------

===========  ======  ============  ======================================================================================================
Check        Status  Items passed  Items not passed                                                                                      
===========  ======  ============  ======================================================================================================
lock         pass    2 of 2        --                                                                                                    
design       pass    14 of 14      --                                                                                                    
bench        pass    18 of 18      --                                                                                                    
coverage     pass    3 of 3        --                                                                                                    
mutants      pass    2 of 2        --                                                                                                    
gatesim      pass    24 of 24      --                                                                                                    
size         pass    2 of 2        --                                                                                                    
equiv        pass    6 of 6        --                                                                                                    
rtl          pass    7 of 7        --                                                                                                    
structure    pass    6 of 6        --                                                                                                    
crossings    pass    9 of 9        --                                                                                                    
frozen       n/a     0 of 0        --                                                                                                    
placement    pass    3 of 3        --                                                                                                    
macros       pass    15 of 15      --                                                                                                    
grid         pass    11 of 11      --                                                                                                    
routing      open    5 of 6        top_layer                                                                                             
antenna      pass    1 of 1        --                                                                                                    
power        pass    6 of 6        --                                                                                                    
ir           pass    2 of 2        --                                                                                                    
drc          pass    3 of 3        --                                                                                                    
lvs          pass    26 of 26      --                                                                                                    
corners      pass    12 of 12      --                                                                                                    
parasitics   pass    3 of 3        --                                                                                                    
slack        pass    39 of 39      --                                                                                                    
clocks       pass    28 of 28      --                                                                                                    
electrical   open    13 of 19      capacitance/func/slow_1p08V_125C, capacitance/func/typ_1p20V_25C, capacitance/func/fast_1p32V_m40C ...
sdc          pass    23 of 23      --                                                                                                    
constrained  pass    19 of 19      --                                                                                                    
exceptions   pass    3 of 3        --                                                                                                    
rebuilt      n/a     0 of 0        --                                                                                                    
levels       n/a     0 of 0        --                                                                                                    
goals        open    0 of 1        bench_snapshot_cycles                                                                                 
faults       n/a     0 of 0        --                                                                                                    
record       n/a     0 of 0        --                                                                                                    
===========  ======  ============  ======================================================================================================

Worst path of each mode and corner
----------------------------------

=====  ===============  =====  ==========  =================================================  =================================================
Mode   Corner           Check  Slack (ns)  Startpoint                                         Endpoint                                         
=====  ===============  =====  ==========  =================================================  =================================================
func   fast_1p32V_m40C  setup  +2.9985     u_rst_core/held$_DFF_PN0_                          u_motion_tx/mo_clk$_DFF_NN0_                     
func   fast_1p32V_m40C  hold   +0.0831     u_engine/gen_lane[2].u_lane/row_reg[27]$_DFFE_PP_  u_engine/gen_lane[0].u_lane/cov_base[8]$_DFF_P_  
func   slow_1p08V_125C  setup  +0.0653     u_engine/u_normalizer/n2_q[39]$_DFFE_PN0P_         u_engine/u_normalizer/remainder_q[8]$_DFFE_PN0P_ 
func   slow_1p08V_125C  hold   +0.2652     u_engine/gen_lane[2].u_lane/cov_hold[0]$_DFF_P_    u_engine/gen_lane[0].u_lane/req_wdata[17]$_DFF_P_
func   typ_1p20V_25C    setup  +2.5464     u_rst_core/held$_DFF_PN0_                          u_motion_tx/mo_clk$_DFF_NN0_                     
func   typ_1p20V_25C    hold   +0.1565     u_engine/gen_lane[2].u_lane/cov_hold[0]$_DFF_P_    u_engine/gen_lane[0].u_lane/req_wdata[17]$_DFF_P_
shift  fast_1p32V_m40C  setup  +5.6615     u_motion_tx/mo_clk$_DFF_NN0_                       mo_clk                                           
shift  fast_1p32V_m40C  hold   +0.0831     u_engine/gen_lane[2].u_lane/row_reg[27]$_DFFE_PP_  u_engine/gen_lane[0].u_lane/cov_base[8]$_DFF_P_  
shift  slow_1p08V_125C  setup  +0.2715     u_motion_tx/mo_clk$_DFF_NN0_                       mo_clk                                           
shift  slow_1p08V_125C  hold   +0.2653     u_engine/gen_lane[2].u_lane/cov_hold[0]$_DFF_P_    u_engine/gen_lane[0].u_lane/req_wdata[17]$_DFF_P_
shift  typ_1p20V_25C    setup  +3.8142     u_motion_tx/mo_clk$_DFF_NN0_                       mo_clk                                           
shift  typ_1p20V_25C    hold   +0.1565     u_engine/gen_lane[2].u_lane/cov_hold[0]$_DFF_P_    u_engine/gen_lane[0].u_lane/req_wdata[17]$_DFF_P_
=====  ===============  =====  ==========  =================================================  =================================================

DRC, LVS and drop
-----------------

* drc: pass, 7813 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - deck: pass, ran 863 KLayout rules, density; markers in build/signoff/ptx_top/drc
* lvs: pass, 2984 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - gds/macros: pass, 0 macros differ from their own GDS files
  - opens: pass, 0 opens
  - shorts: pass, 0 shorts
  - cell_pins: pass, 0 LEF pins have no label in their cell's layout
  - ports: pass, 0 port faults
  - devices: pass, 0 devices or device layers are drawn outside the netlist's cells
  - top/ptx_top: pass, compared 279594 instances, 110396 nets and 45 ports
  - macro edges: 17 of 17 passed
* ir: pass, 1359 s
  - drop/VSS: pass, 0.16075 % (at most 3), 1.93 mV at wire28073 (2538.12, 1406.54)
  - drop/VDD: pass, 0.14017 % (at most 3), 1.68 mV at clkbuf_8_185_0_clk_regs (2590.32, 1303.59)

Figures
-------

=================  ===========
Figure             Value      
=================  ===========
setup_slack_ns     0.065298   
hold_slack_ns      0.083097   
clock_skew_ns      1.64785    
clock_slew_ps      113.601    
drc_violations     0          
ir_drop_pct        0.16075    
ir_drop_mv         1.929      
power_mw           141.57     
cell_area_um2      1.98698e+06
placed_cells       111668     
wire_length_um     8.41773e+06
router_violations  0          
=================  ===========
