Sign-off excerpt of run C19
===========================

Written by ``scripts/signoff_excerpt.py`` from the sign-off's output of run C19 (signoff 1.6d). Verdict: ``OPEN``.

Checks
------

===========  ======  ============  ================
Check        Status  Items passed  Items not passed
===========  ======  ============  ================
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
electrical   pass    19 of 19      --              
sdc          pass    23 of 23      --              
constrained  pass    19 of 19      --              
exceptions   pass    3 of 3        --              
rebuilt      n/a     0 of 0        --              
levels       n/a     0 of 0        --              
goals        pass    2 of 2        --              
faults       n/a     0 of 0        --              
record       n/a     0 of 0        --              
===========  ======  ============  ================

Worst path of each mode and corner
----------------------------------

=====  ===============  =====  ==========  ===================================================  ===================================================
Mode   Corner           Check  Slack (ns)  Startpoint                                           Endpoint                                           
=====  ===============  =====  ==========  ===================================================  ===================================================
func   fast_1p32V_m40C  setup  +3.0536     u_rst_core/held$_DFF_PN0_                            u_motion_tx/mo_clk$_DFF_NN0_                       
func   fast_1p32V_m40C  hold   +0.0596     u_engine/gen_lane[2].u_lane/product[0][91]$_DFF_P_   u_engine/u_normalizer/trial_middle_q[4]$_DFF_PN0_  
func   slow_1p08V_125C  setup  +0.2025     u_engine/gen_lane[1].u_lane/pair_low[0][49]$_DFF_P_  u_engine/gen_lane[1].u_lane/product[0][89]$_DFF_P_ 
func   slow_1p08V_125C  hold   +0.2899     u_engine/gen_lane[1].u_lane/cov_hold[11]$_DFF_P_     u_engine/gen_lane[2].u_lane/read_data[22]$_DFFE_PP_
func   typ_1p20V_25C    setup  +2.5554     u_rst_core/held$_DFF_PN0_                            u_motion_tx/mo_clk$_DFF_NN0_                       
func   typ_1p20V_25C    hold   +0.1647     u_engine/gen_lane[2].u_lane/product[0][91]$_DFF_P_   u_engine/u_normalizer/trial_middle_q[4]$_DFF_PN0_  
shift  fast_1p32V_m40C  setup  +5.6146     u_motion_tx/mo_clk$_DFF_NN0_                         mo_clk                                             
shift  fast_1p32V_m40C  hold   +0.0596     u_engine/gen_lane[2].u_lane/product[0][91]$_DFF_P_   u_engine/u_normalizer/trial_middle_q[4]$_DFF_PN0_  
shift  slow_1p08V_125C  setup  +0.2078     u_motion_tx/mo_clk$_DFF_NN0_                         mo_clk                                             
shift  slow_1p08V_125C  hold   +0.2899     u_engine/gen_lane[1].u_lane/cov_hold[11]$_DFF_P_     u_engine/gen_lane[2].u_lane/read_data[22]$_DFFE_PP_
shift  typ_1p20V_25C    setup  +3.7631     u_motion_tx/mo_clk$_DFF_NN0_                         mo_clk                                             
shift  typ_1p20V_25C    hold   +0.1647     u_engine/gen_lane[2].u_lane/product[0][91]$_DFF_P_   u_engine/u_normalizer/trial_middle_q[4]$_DFF_PN0_  
=====  ===============  =====  ==========  ===================================================  ===================================================

DRC, LVS and drop
-----------------

* drc: pass, 6720 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - deck: pass, ran 863 KLayout rules, density; markers in build/signoff/ptx_top/drc
* lvs: pass, 2123 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - gds/macros: pass, 0 macros differ from their own GDS files
  - opens: pass, 0 opens
  - shorts: pass, 0 shorts
  - cell_pins: pass, 0 LEF pins have no label in their cell's layout
  - ports: pass, 0 port faults
  - devices: pass, 0 devices or device layers are drawn outside the netlist's cells
  - top/ptx_top: pass, compared 286980 instances, 109460 nets and 45 ports
  - macro edges: 17 of 17 passed
* ir: pass, 903 s
  - drop/VSS: pass, 0.13533 % (at most 3), 1.62 mV at clkbuf_leaf_1_clk (2534.16, 1345.29)
  - drop/VDD: pass, 0.13767 % (at most 3), 1.65 mV at clkbuf_leaf_1070_clk_regs (1569.36, 1077.81)

Figures
-------

=================  ===========
Figure             Value      
=================  ===========
setup_slack_ns     0.202494   
hold_slack_ns      0.059625   
clock_skew_ns      1.65566    
clock_slew_ps      125.363    
drc_violations     0          
ir_drop_pct        0.137667   
ir_drop_mv         1.652      
power_mw           140.789    
cell_area_um2      1.98264e+06
placed_cells       110519     
wire_length_um     7.53708e+06
router_violations  0          
=================  ===========
