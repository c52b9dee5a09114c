Sign-off excerpt of run C23
===========================

Written by ``scripts/signoff_excerpt.py`` from the sign-off's output of run C23 (signoff 1.6d). Verdict: ``OPEN``.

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
crossings    pass    11 of 11      --              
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
record       pass    17 of 17      --              
===========  ======  ============  ================

Worst path of each mode and corner
----------------------------------

=====  ===============  =====  ==========  ==================================================  =================================================
Mode   Corner           Check  Slack (ns)  Startpoint                                          Endpoint                                         
=====  ===============  =====  ==========  ==================================================  =================================================
func   fast_1p32V_m40C  setup  +3.2913     u_motion_tx/mo_clk$_DFF_NN0_                        u_engine/u_sequencer/acc_x_q[23]$_SDFFE_PP0P_    
func   fast_1p32V_m40C  hold   +0.0705     u_engine/gen_lane[2].u_lane/filt_pair[4]$_DFF_PN0_  u_engine/gen_lane[2].u_lane/comb[52]$_DFF_P_     
func   slow_1p08V_125C  setup  +0.0928     u_engine/gen_lane[2].u_lane/comb_pair[1]$_DFF_PN0_  u_engine/gen_lane[2].u_lane/comb[54]$_DFF_P_     
func   slow_1p08V_125C  hold   +0.2116     u_engine/u_xbar/rsp_data[194]$_DFF_P_               u_engine/gen_lane[1].u_lane/row_reg[10]$_DFFE_PP_
func   typ_1p20V_25C    setup  +2.9214     u_motion_tx/mo_clk$_DFF_NN0_                        u_engine/u_sequencer/acc_x_q[23]$_SDFFE_PP0P_    
func   typ_1p20V_25C    hold   +0.1191     u_engine/u_xbar/rsp_data[194]$_DFF_P_               u_engine/gen_lane[1].u_lane/row_reg[10]$_DFFE_PP_
shift  fast_1p32V_m40C  setup  +5.6004     u_motion_tx/mo_clk$_DFF_NN0_                        mo_clk                                           
shift  fast_1p32V_m40C  hold   +0.0705     u_engine/gen_lane[2].u_lane/filt_pair[4]$_DFF_PN0_  u_engine/gen_lane[2].u_lane/comb[52]$_DFF_P_     
shift  slow_1p08V_125C  setup  +0.1886     u_motion_tx/mo_clk$_DFF_NN0_                        mo_clk                                           
shift  slow_1p08V_125C  hold   +0.2116     u_engine/u_xbar/rsp_data[194]$_DFF_P_               u_engine/gen_lane[1].u_lane/row_reg[10]$_DFFE_PP_
shift  typ_1p20V_25C    setup  +3.7420     u_motion_tx/mo_clk$_DFF_NN0_                        mo_clk                                           
shift  typ_1p20V_25C    hold   +0.1190     u_engine/u_xbar/rsp_data[194]$_DFF_P_               u_engine/gen_lane[1].u_lane/row_reg[10]$_DFFE_PP_
=====  ===============  =====  ==========  ==================================================  =================================================

DRC, LVS and drop
-----------------

* drc: pass, 5171 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - deck: pass, ran 863 KLayout rules, density; markers in build/signoff/ptx_top/drc
* lvs: pass, 1420 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - gds/macros: pass, 0 macros differ from their own GDS files
  - opens: pass, 0 opens
  - shorts: pass, 0 shorts
  - cell_pins: pass, 0 LEF pins have no label in their cell's layout
  - ports: pass, 0 port faults
  - devices: pass, 0 devices or device layers are drawn outside the netlist's cells
  - top/ptx_top: pass, compared 289959 instances, 110658 nets and 45 ports
  - macro edges: 17 of 17 passed
* ir: pass, 740 s
  - drop/VSS: pass, 0.14642 % (at most 3), 1.76 mV at clkbuf_4_5__f_sb_clk_core_regs (1459.92, 611.97)
  - drop/VDD: pass, 0.136 % (at most 3), 1.63 mV at clkbuf_leaf_1053_clk_regs (1971.12, 1091.91)

Figures
-------

=================  ===========
Figure             Value      
=================  ===========
setup_slack_ns     0.092792   
hold_slack_ns      0.070527   
clock_skew_ns      1.39763    
clock_slew_ps      124.088    
drc_violations     0          
ir_drop_pct        0.146417   
ir_drop_mv         1.757      
power_mw           139.885    
cell_area_um2      1.97837e+06
placed_cells       111604     
wire_length_um     7.59733e+06
router_violations  0          
=================  ===========
