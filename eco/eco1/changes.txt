# ECO 1 on the release 1.1 layout: spare cells taken into use and pins moved.
# use CELL {FUNCTION} PIN SIGNAL ...    a spare cell, the function that it takes, and every signal pin
# move INSTANCE/PIN SIGNAL              a pin of the frozen design moved to another net
# A signal is a new net (eco1_*), an existing net (net:NAME), or the net on a pin before the ECO (INSTANCE/PIN).
# The eight held flops join the ring_clk chain between status_copy[12] and status_copy[9], in the order listed.
# The AND gates are OA21 cells with both A inputs on one net, and the OR gate an AO21 cell likewise.

use spare_15_sdfh   {sat_held[0]} CLK net:clknet_leaf_4_ring_clk D eco1_sat_held_next[0] SE u_seq_capture/fifo[2][13]$_DFFE_PP_/SE SI u_cfg_ring/status_copy[12]$_SDFFE_PP0P_/QN QN eco1_sat_held_n[0]
use spare_17_sdfh   {sat_held[1]} CLK net:clknet_leaf_3_ring_clk D eco1_sat_held_next[1] SE u_bin_out/sat_add[0]$_SDFF_PP0_/SE SI eco1_sat_held_n[0] QN eco1_sat_held_n[1]
use spare_51_sdfh   {sat_held[2]} CLK net:clknet_leaf_3_ring_clk D eco1_sat_held_next[2] SE g_engine[0].u_engine/g_pair_2.pair_rdata_q_2[23]$_DFF_P_/SE SI eco1_sat_held_n[1] QN eco1_sat_held_n[2]
use spare_47_sdfh   {sat_held[3]} CLK net:clknet_leaf_2_ring_clk D eco1_sat_held_next[3] SE g_engine[0].u_engine/g_pair_1.pair_rdata_q_1[35]$_DFF_P_/SE SI eco1_sat_held_n[2] QN eco1_sat_held_n[3]
use spare_41_sdfh   {sat_held[4]} CLK net:clknet_leaf_7_ring_clk D eco1_sat_held_next[4] SE g_engine[0].u_engine/g_pair_0.pair_rdata_q_0[23]$_DFF_P_/SE SI eco1_sat_held_n[3] QN eco1_sat_held_n[4]
use spare_1_sdfh    {sat_held[5]} CLK net:clknet_leaf_5_ring_clk D eco1_sat_held_next[5] SE u_fir_array/hold[11]$_DFFE_PP_/SE SI eco1_sat_held_n[4] QN eco1_sat_held_n[5]
use spare_13_sdfh   {sat_held[6]} CLK net:clknet_leaf_5_ring_clk D eco1_sat_held_next[6] SE u_fir_array/g_slot[2].position[3]$_SDFFE_PP0P_/SE SI eco1_sat_held_n[5] QN eco1_sat_held_n[6]
use spare_23_sdfh   {sat_held[7]} CLK net:clknet_leaf_2_ring_clk D eco1_sat_held_next[7] SE u_seq_capture/write_ptr[2]$_SDFF_PP0_/SE SI eco1_sat_held_n[6] QN eco1_sat_held_n[7]
use spare_23_nor2   {address bits 1 and 0 set} A u_cfg_ring/ring_out_data[1]$_DFF_P_/QN B u_cfg_ring/ring_out_data[0]$_DFF_P_/QN Y eco1_address_10
use spare_15_nor2   {address bits 2 and 0 set} A u_cfg_ring/ring_out_data[2]$_DFF_P_/QN B u_cfg_ring/ring_out_data[0]$_DFF_P_/QN Y eco1_address_20
use spare_14_nor2   {address bits 2 and 1 set} A u_cfg_ring/ring_out_data[2]$_DFF_P_/QN B u_cfg_ring/ring_out_data[1]$_DFF_P_/QN Y eco1_address_21
use spare_22_nor2   {armed and read hit} A u_cfg_ring/armed$_DFFE_PP_/QN B u_cfg_ring/read_hit$_DFFE_PP_/QN Y eco1_armed_read
use spare_46_nor2   {data byte position} A u_cfg_ring/position[0]$_SDFF_PP0_/QN B u_cfg_ring/position[1]$_SDFF_PP0_/QN Y eco1_position_data
use spare_23_nand2  {address bit 7 or 6} A u_cfg_ring/ring_out_data[7]$_DFF_P_/QN B u_cfg_ring/ring_out_data[6]$_DFF_P_/QN Y eco1_address_76
use spare_15_nand2  {address bit 5 or 4} A u_cfg_ring/ring_out_data[5]$_DFF_P_/QN B u_cfg_ring/ring_out_data[4]$_DFF_P_/QN Y eco1_address_54
use spare_23_oa21   {address low bits 011 (AND)} A1 eco1_address_10 A2 eco1_address_10 B u_cfg_ring/ring_out_data[2]$_DFF_P_/QN Y eco1_address_sat_lo
use spare_14_oa21   {address low bits 101 (AND)} A1 eco1_address_20 A2 eco1_address_20 B u_cfg_ring/ring_out_data[1]$_DFF_P_/QN Y eco1_address_sat_held
use spare_15_oa21   {address low bits 110 (AND)} A1 eco1_address_21 A2 eco1_address_21 B u_cfg_ring/ring_out_data[0]$_DFF_P_/QN Y eco1_address_revision
use spare_16_nor2   {read strobe at 0x08 to 0x0F} A eco1_read_high_zero_n B u_cfg_ring/ring_out_data[3]$_DFF_P_/QN Y eco1_read_page
use spare_22_oa21   {read data byte (AND)} A1 eco1_armed_read A2 eco1_armed_read B eco1_position_data Y eco1_read_position
use spare_13_nor2   {address bits 7 to 4 zero} A eco1_address_76 B eco1_address_54 Y eco1_address_high_zero
use spare_46_oa21   {high zero and frame (AND)} A1 eco1_address_high_zero A2 eco1_address_high_zero B input2850/Y Y eco1_frame_high_zero
use spare_14_nand2  {read strobe with high address bits zero (inverted)} A eco1_read_position B eco1_frame_high_zero Y eco1_read_high_zero_n
use spare_13_oa21   {SAT_LO read (AND)} A1 eco1_read_page A2 eco1_read_page B eco1_address_sat_lo Y eco1_sat_lo_read
use spare_23_inv    {SAT_LO read (inverted)} A eco1_sat_lo_read Y eco1_sat_lo_read_n
use spare_16_oa21   {SAT_HELD read (AND)} A1 eco1_read_page A2 eco1_read_page B eco1_address_sat_held Y eco1_sat_held_read
use spare_40_oa21   {REVISION read (AND)} A1 eco1_read_page A2 eco1_read_page B eco1_address_revision Y eco1_revision_read
use spare_23_ao21   {REVISION read data bit 0 (OR)} A1 eco1_revision_read A2 eco1_revision_read B u_cfg_ring/ring_out_data[0]$_DFF_P_/D Y eco1_read_data_revision
use spare_15_ao22   {sat_held[0] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[17]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[0] Y eco1_sat_held_mux_n[0]
use spare_15_inv    {sat_held[0] true value} A eco1_sat_held_n[0] Y eco1_sat_held[0]
use spare_15_ao21   {SAT_HELD read data bit 0} A1 eco1_sat_held_read A2 eco1_sat_held[0] B eco1_read_data_revision Y eco1_read_data[0]
use spare_23_ao22   {sat_held[1] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[18]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[1] Y eco1_sat_held_mux_n[1]
use spare_16_inv    {sat_held[1] true value} A eco1_sat_held_n[1] Y eco1_sat_held[1]
use spare_16_ao21   {SAT_HELD read data bit 1} A1 eco1_sat_held_read A2 eco1_sat_held[1] B u_cfg_ring/ring_out_data[1]$_DFF_P_/D Y eco1_read_data[1]
use spare_46_ao22   {sat_held[2] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[19]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[2] Y eco1_sat_held_mux_n[2]
use spare_46_inv    {sat_held[2] true value} A eco1_sat_held_n[2] Y eco1_sat_held[2]
use spare_46_ao21   {SAT_HELD read data bit 2} A1 eco1_sat_held_read A2 eco1_sat_held[2] B u_cfg_ring/ring_out_data[2]$_DFF_P_/D Y eco1_read_data[2]
use spare_40_ao22   {sat_held[3] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[20]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[3] Y eco1_sat_held_mux_n[3]
use spare_40_inv    {sat_held[3] true value} A eco1_sat_held_n[3] Y eco1_sat_held[3]
use spare_40_ao21   {SAT_HELD read data bit 3} A1 eco1_sat_held_read A2 eco1_sat_held[3] B u_cfg_ring/ring_out_data[3]$_DFF_P_/D Y eco1_read_data[3]
use spare_14_ao22   {sat_held[4] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[21]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[4] Y eco1_sat_held_mux_n[4]
use spare_14_inv    {sat_held[4] true value} A eco1_sat_held_n[4] Y eco1_sat_held[4]
use spare_14_ao21   {SAT_HELD read data bit 4} A1 eco1_sat_held_read A2 eco1_sat_held[4] B u_cfg_ring/ring_out_data[4]$_DFF_P_/D Y eco1_read_data[4]
use spare_22_ao22   {sat_held[5] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[22]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[5] Y eco1_sat_held_mux_n[5]
use spare_22_inv    {sat_held[5] true value} A eco1_sat_held_n[5] Y eco1_sat_held[5]
use spare_22_ao21   {SAT_HELD read data bit 5} A1 eco1_sat_held_read A2 eco1_sat_held[5] B u_cfg_ring/ring_out_data[5]$_DFF_P_/D Y eco1_read_data[5]
use spare_13_ao22   {sat_held[6] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[23]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[6] Y eco1_sat_held_mux_n[6]
use spare_13_inv    {sat_held[6] true value} A eco1_sat_held_n[6] Y eco1_sat_held[6]
use spare_13_ao21   {SAT_HELD read data bit 6} A1 eco1_sat_held_read A2 eco1_sat_held[6] B u_cfg_ring/ring_out_data[6]$_DFF_P_/D Y eco1_read_data[6]
use spare_16_ao22   {sat_held[7] hold or load (inverted)} A1 eco1_sat_lo_read A2 u_cfg_ring/status_copy[24]$_SDFFE_PP0P_/QN B1 eco1_sat_lo_read_n B2 eco1_sat_held_n[7] Y eco1_sat_held_mux_n[7]
use spare_17_inv    {sat_held[7] true value} A eco1_sat_held_n[7] Y eco1_sat_held[7]
use spare_17_ao21   {SAT_HELD read data bit 7} A1 eco1_sat_held_read A2 eco1_sat_held[7] B u_cfg_ring/ring_out_data[7]$_DFF_P_/D Y eco1_read_data[7]
use spare_23_buf    {ring reset to held flops 0, 1 and 7} A rebuffer3099/Y Y eco1_reset_east
use spare_46_buf    {ring reset to held flops 2 and 3} A rebuffer3099/Y Y eco1_reset_north
use spare_14_buf    {ring reset to held flops 4, 5 and 6} A rebuffer3099/Y Y eco1_reset_west
use spare_17_nor2   {sat_held[0] next state with reset} A eco1_reset_east B eco1_sat_held_mux_n[0] Y eco1_sat_held_next[0]
use spare_18_nor2   {sat_held[1] next state with reset} A eco1_reset_east B eco1_sat_held_mux_n[1] Y eco1_sat_held_next[1]
use spare_51_nor2   {sat_held[2] next state with reset} A eco1_reset_north B eco1_sat_held_mux_n[2] Y eco1_sat_held_next[2]
use spare_47_nor2   {sat_held[3] next state with reset} A eco1_reset_north B eco1_sat_held_mux_n[3] Y eco1_sat_held_next[3]
use spare_41_nor2   {sat_held[4] next state with reset} A eco1_reset_west B eco1_sat_held_mux_n[4] Y eco1_sat_held_next[4]
use spare_1_nor2    {sat_held[5] next state with reset} A eco1_reset_west B eco1_sat_held_mux_n[5] Y eco1_sat_held_next[5]
use spare_12_nor2   {sat_held[6] next state with reset} A eco1_reset_west B eco1_sat_held_mux_n[6] Y eco1_sat_held_next[6]
use spare_24_nor2   {sat_held[7] next state with reset} A eco1_reset_east B eco1_sat_held_mux_n[7] Y eco1_sat_held_next[7]
use spare_15_buf    {hold delay on the chain into status_copy[4]} A u_cfg_ring/status_copy[15]$_SDFFE_PP0P_/QN Y eco1_chain_status_copy_4
use spare_22_buf    {hold delay on the chain into ring_out_data[6]} A u_cfg_ring/shadow[3][1]$_SDFFE_PP0P_/QN Y eco1_chain_ring_out_data_6
move u_cfg_ring/status_copy[9]$_SDFFE_PP0P_/SI eco1_sat_held_n[7]
move u_cfg_ring/status_copy[4]$_SDFFE_PP0P_/SI eco1_chain_status_copy_4
move u_cfg_ring/ring_out_data[0]$_DFF_P_/D eco1_read_data[0]
move u_cfg_ring/ring_out_data[1]$_DFF_P_/D eco1_read_data[1]
move u_cfg_ring/ring_out_data[2]$_DFF_P_/D eco1_read_data[2]
move u_cfg_ring/ring_out_data[3]$_DFF_P_/D eco1_read_data[3]
move u_cfg_ring/ring_out_data[4]$_DFF_P_/D eco1_read_data[4]
move u_cfg_ring/ring_out_data[5]$_DFF_P_/D eco1_read_data[5]
move u_cfg_ring/ring_out_data[6]$_DFF_P_/D eco1_read_data[6]
move u_cfg_ring/ring_out_data[7]$_DFF_P_/D eco1_read_data[7]
move u_cfg_ring/ring_out_data[6]$_DFF_P_/SI eco1_chain_ring_out_data_6
