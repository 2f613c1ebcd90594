017 Whole sign-off of record: both databases
============================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit dc22b0f, with an empty build
folder: the flow (four threads), the kit update, the ECO stage, the own checks of both layouts
(floorplan, SLVT, flow results, ECO checks: all passed), then the sign-off command on 8 cores for
each configuration in turn. The figures went to ``runs/signoff.csv``. A first attempt with
``--release --record`` together was refused by the command before it ran anything (a release
compares with the record, so the record is written in a run of its own).

caprera_lro (the flow's layout)
-------------------------------

::

   SIGNOFF PASS caprera_lro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack pass setup/func/SS 0.012854 ns (at least 0), xi_data[3] to u_lookup.xi_ready$_SDFF_PP0_/D
   slack pass hold/func/TT 0.017359 ns (at least 0), u_session.frame_matched_q to u_session.frame_extends_q/SI
   ir pass drop/VDD 1.9796 % (at most 3), 13.9 mV at clkbuf_leaf_108_clk (26.136, 176.85)
   ir pass drop/VSS 2.1216 % (at most 3), 14.9 mV at u_paydelay.g_slice[2].u_ram.g_64x64.u_macro (59.228, 32.064)
   drc pass deck ran 258 rules

Figures: setup +12.9 ps, hold +11.1 ps, power 193.1 mW at TT, die 48,212 um2, cell area
13,166 um2, wire length 629,254 um. The record check is not applicable in a recording run.

Correlation and worst paths (``checks/timing_paths.py`` on the flow's ``route_modes.txt`` and this
run's reports):

::

   Flow against sign-off (worst slack in ps):
   
   =====  =========  ==========  ==============  =====  =========  =============  ====  ===================================
   mode   corner     setup flow  setup sign-off  diff   hold flow  hold sign-off  diff  worst hold endpoint in the flow    
   =====  =========  ==========  ==============  =====  =========  =============  ====  ===================================
   func   slow / SS  7.4         12.9            +5.5   26.0       25.6           -0.4  u_paydelay.keep_stage[14]$_DFF_P_/D
   func   fast / FF  137.4       138.7           +1.3   11.2       11.1           -0.1  u_lookup.resume6[24]$_DFF_P_/SI    
   shift  slow / SS  65.0        87.2            +22.2  26.0       25.6           -0.4  u_paydelay.keep_stage[14]$_DFF_P_/D
   shift  fast / FF  367.9       375.0           +7.1   11.2       11.1           -0.1  u_lookup.resume6[24]$_DFF_P_/SI    
   =====  =========  ==========  ==============  =====  =========  =============  ====  ===================================
   
   Setup, mode func, corner SS, clock clk (slack and stage delays in ps):
   
   =====  =================================  =======================================  =============  ==================================================
   slack  start                              end                                      units crossed  largest stages                                    
   =====  =================================  =======================================  =============  ==================================================
   12.9   xi_data[3]                         u_lookup.xi_ready$_SDFF_PP0_             u_lookup       FAx1_ASAP7_75t_SL 43.7, XNOR2x2_ASAP7_75t_SL 40.4 
   13.4   u_session.end_held_q$_SDFFE_PP0P_  u_session.g_entry[30].bytes[21]$_DFF_P_  u_session      FAx1_ASAP7_75t_R 58.0, OR3x1_ASAP7_75t_L 56.9     
   14.2   u_lookup.resume6[4]$_DFF_P_        u_lookup.lane0_base7[62]$_DFF_P_         u_lookup       SDFHx4_ASAP7_75t_SL 54.0, AND3x2_ASAP7_75t_SL 32.0
   15.1   u_session.end_held_q$_SDFFE_PP0P_  u_session.e_size_q[20]$_SDFF_PP0_        u_session      MAJx2_ASAP7_75t_R 67.2, SDFHx4_ASAP7_75t_SL 54.7  
   16.4   u_session.end_held_q$_SDFFE_PP0P_  u_session.e_close_q[20]$_SDFF_PP0_       u_session      MAJx2_ASAP7_75t_R 67.2, SDFHx4_ASAP7_75t_SL 54.7  
   =====  =================================  =======================================  =============  ==================================================
   
   Hold, mode func, corner FF, clock clk (slack and stage delays in ps):
   
   =====  =====================================  =====================================  =============  =================================================
   slack  start                                  end                                    units crossed  largest stages                                   
   =====  =====================================  =====================================  =============  =================================================
   11.1   u_lookup.resume6[25]$_DFF_P_           u_lookup.resume6[24]$_DFF_P_           u_lookup       SDFHx4_ASAP7_75t_SL 24.0, SDFHx4_ASAP7_75t_SL 0.2
   11.6   u_session.frame_matched_q$_DFFE_PP_    u_session.frame_extends_q$_DFFE_PP_    u_session      SDFHx4_ASAP7_75t_SL 26.7, SDFHx1_ASAP7_75t_SL 0.5
   11.7   u_lookup.resume6[22]$_DFF_P_           u_lookup.resume6[23]$_DFF_P_           u_lookup       SDFHx4_ASAP7_75t_SL 24.4, SDFHx4_ASAP7_75t_SL 0.1
   11.9   u_session.end_slot_q[0][12]$_DFFE_PP_  u_session.end_slot_q[1][19]$_DFFE_PP_  u_session      SDFHx1_ASAP7_75t_SL 26.8, SDFHx1_ASAP7_75t_R 0.1 
   12.1   u_lookup.resume6[5]$_DFF_P_            u_lookup.offset6[22]$_DFF_P_           u_lookup       SDFHx4_ASAP7_75t_SL 24.9, SDFHx4_ASAP7_75t_SL 0.1
   =====  =====================================  =====================================  =============  =================================================
   
   Setup, mode shift, corner SS, clock clk (slack and stage delays in ps):
   
   ======  =======================================  ====================================  =============  ================================================
   slack   start                                    end                                   units crossed  largest stages                                  
   ======  =======================================  ====================================  =============  ================================================
   6637.5  u_session.g_entry[26].bytes[18]$_DFF_P_  scan_out[4]                           u_session      SDFHx2_ASAP7_75t_R 139.1, BUFx2_ASAP7_75t_R 87.9
   6652.0  scan_in[2]                               u_session.g_entry[27].tag[8]$_DFF_P_  u_session      INVx1_ASAP7_75t_L 80.7, BUFx2_ASAP7_75t_L 77.6  
   6667.4  scan_in[4]                               u_session.g_entry[2].tag[0]$_DFF_P_   u_session      INVx2_ASAP7_75t_R 92.0, INVx2_ASAP7_75t_R 62.7  
   6667.6  u_session.g_entry[15].idle[7]$_DFFE_PP_  scan_out[11]                          u_session      SDFHx1_ASAP7_75t_R 92.9, INVx2_ASAP7_75t_R 67.4 
   6672.7  u_regs.cfg[13]$_SDFFE_PP0P_              scan_out[10]                          u_regs         SDFHx1_ASAP7_75t_R 88.5, BUFx2_ASAP7_75t_L 79.8 
   ======  =======================================  ====================================  =============  ================================================
   
   Hold, mode shift, corner FF, clock clk (slack and stage delays in ps):
   
   =====  =====================================  =====================================  =============  =================================================
   slack  start                                  end                                    units crossed  largest stages                                   
   =====  =====================================  =====================================  =============  =================================================
   11.1   u_lookup.resume6[25]$_DFF_P_           u_lookup.resume6[24]$_DFF_P_           u_lookup       SDFHx4_ASAP7_75t_SL 24.0, SDFHx4_ASAP7_75t_SL 0.2
   11.6   u_session.frame_matched_q$_DFFE_PP_    u_session.frame_extends_q$_DFFE_PP_    u_session      SDFHx4_ASAP7_75t_SL 26.7, SDFHx1_ASAP7_75t_SL 0.5
   11.7   u_lookup.resume6[22]$_DFF_P_           u_lookup.resume6[23]$_DFF_P_           u_lookup       SDFHx4_ASAP7_75t_SL 24.4, SDFHx4_ASAP7_75t_SL 0.1
   11.9   u_session.end_slot_q[0][12]$_DFFE_PP_  u_session.end_slot_q[1][19]$_DFFE_PP_  u_session      SDFHx1_ASAP7_75t_SL 26.8, SDFHx1_ASAP7_75t_R 0.1 
   12.1   u_lookup.resume6[5]$_DFF_P_            u_lookup.offset6[22]$_DFF_P_           u_lookup       SDFHx4_ASAP7_75t_SL 24.9, SDFHx4_ASAP7_75t_SL 0.1
   =====  =====================================  =====================================  =============  =================================================
   

caprera_lro_eco (the kit-update ECO's layout, updated kit)
-----------------------------------------------------------

::

   SIGNOFF PASS caprera_lro_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack pass setup/func/SS 0.010115 ns (at least 0), u_session.end_held_q$_SDFFE_PP0P_/QN to u_session.g_entry[36].bytes[21]$_DFF_P_/D
   slack pass hold/func/FF 0.004214 ns (at least 0), u_lookup.lane0_base7[33]$_DFF_P_/QN to u_lookup.lane0_base7[31]$_DFF_P_/SI
   ir pass drop/VDD 2.0354 % (at most 3), 14.2 mV at clkbuf_leaf_108_clk (26.136, 176.85)
   ir pass drop/VSS 2.1231 % (at most 3), 14.9 mV at u_paydelay.g_slice[2].u_ram.g_64x64.u_macro (59.228, 32.064)

Figures: setup +10.1 ps, hold +4.2 ps, power 193.5 mW at TT, cell area 13159 um2.

