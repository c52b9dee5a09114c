Sign-off excerpt of run C18
===========================

Written by ``scripts/signoff_excerpt.py`` from the sign-off's output of run C18 (signoff 1.6d). Verdict: ``FAIL``.

Checks
------

===========  ======  ============  ==========================
Check        Status  Items passed  Items not passed          
===========  ======  ============  ==========================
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
slack        fail    38 of 39      hold/shift/fast_1p32V_m40C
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
===========  ======  ============  ==========================

Worst path of each mode and corner
----------------------------------

=====  ===============  =====  ==========  ===================================================  ==================================================
Mode   Corner           Check  Slack (ns)  Startpoint                                           Endpoint                                          
=====  ===============  =====  ==========  ===================================================  ==================================================
func   fast_1p32V_m40C  setup  +3.0533     u_rst_core/held$_DFF_PN0_                            u_motion_tx/mo_clk$_DFF_NN0_                      
func   fast_1p32V_m40C  hold   +0.0321     u_rx_b/data_q[3]$_DFF_PN0_                           u_rx_b/u_fifo/g_entry[0].entry_data[3]$_DFF_P_    
func   slow_1p08V_125C  setup  +0.2026     u_engine/gen_lane[1].u_lane/pair_low[0][49]$_DFF_P_  u_engine/gen_lane[1].u_lane/product[0][89]$_DFF_P_
func   slow_1p08V_125C  hold   +0.2718     u_rx_b/data_q[3]$_DFF_PN0_                           u_rx_b/u_fifo/g_entry[0].entry_data[3]$_DFF_P_    
func   typ_1p20V_25C    setup  +2.5549     u_rst_core/held$_DFF_PN0_                            u_motion_tx/mo_clk$_DFF_NN0_                      
func   typ_1p20V_25C    hold   +0.1115     u_rx_b/data_q[3]$_DFF_PN0_                           u_rx_b/u_fifo/g_entry[0].entry_data[3]$_DFF_P_    
shift  fast_1p32V_m40C  setup  +5.6145     u_motion_tx/mo_clk$_DFF_NN0_                         mo_clk                                            
shift  fast_1p32V_m40C  hold   -0.0063     sb_data[7]                                           u_rx_b/data_q[7]$_DFF_PN0_                        
shift  slow_1p08V_125C  setup  +0.2076     u_motion_tx/mo_clk$_DFF_NN0_                         mo_clk                                            
shift  slow_1p08V_125C  hold   +0.1215     sb_data[7]                                           u_rx_b/data_q[7]$_DFF_PN0_                        
shift  typ_1p20V_25C    setup  +3.7630     u_motion_tx/mo_clk$_DFF_NN0_                         mo_clk                                            
shift  typ_1p20V_25C    hold   +0.0335     sb_data[7]                                           u_rx_b/data_q[7]$_DFF_PN0_                        
=====  ===============  =====  ==========  ===================================================  ==================================================

DRC, LVS and drop
-----------------

* drc: pass, 6337 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - deck: pass, ran 863 KLayout rules, density; markers in build/signoff/ptx_top/drc
* lvs: pass, 1924 s
  - gds/wires: pass, 0 shapes of the database are missing from the GDS
  - gds/cells: pass, 0 cells differ between the GDS and the database
  - gds/macros: pass, 0 macros differ from their own GDS files
  - opens: pass, 0 opens
  - shorts: pass, 0 shorts
  - cell_pins: pass, 0 LEF pins have no label in their cell's layout
  - ports: pass, 0 port faults
  - devices: pass, 0 devices or device layers are drawn outside the netlist's cells
  - top/ptx_top: pass, compared 286983 instances, 109452 nets and 45 ports
  - macro edges: 17 of 17 passed
* ir: pass, 870 s
  - drop/VSS: pass, 0.13533 % (at most 3), 1.62 mV at clkbuf_leaf_1_clk (2534.16, 1345.29)
  - drop/VDD: pass, 0.13767 % (at most 3), 1.65 mV at clkbuf_leaf_1070_clk_regs (1569.36, 1077.81)

Figures
-------

=================  ===========
Figure             Value      
=================  ===========
setup_slack_ns     0.202579   
hold_slack_ns      -0.006344  
clock_skew_ns      1.65597    
clock_slew_ps      113.962    
drc_violations     0          
ir_drop_pct        0.137667   
ir_drop_mv         1.652      
power_mw           140.788    
cell_area_um2      1.98249e+06
placed_cells       110507     
wire_length_um     7.53695e+06
router_violations  0          
=================  ===========
