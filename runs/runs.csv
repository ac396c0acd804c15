run,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,cells_without_taps,utilization,ir_drop_pct,record
bringup,"stand-in units, 52,300 cells",place,-923.5,-18788.3,-16.4,0.100,not routed,7898.8,61702,52236,0.557,,flow_bringup.rst
rtl_first,"RTL working copy, 53,319 cells",place,-823.3,-1414.8,-16.3,0.099,not routed,9292.4,65046,55493,0.561,,rtl_first_placement.rst
rtl_first_chain7,"RTL working copy, 53,319 cells",place,-9.3,-13.5,-16.3,0.099,not routed,9290.7,65090,55537,0.561,7.8,rtl_first_placement.rst
rtl_grid_dense,"RTL working copy, 53,319 cells",place,-9.3,-13.5,-16.3,0.099,not routed,9290.7,65090,55537,0.561,2.6,power_grid_density.rst
rtl_committed,"committed RTL, 50,817 cells",place,2.9,0.0,-16.4,0 (trial global route),not routed,9113.2,62560,53022,0.561,2.7,placement_density.rst
rtl_committed_density50,"committed RTL, 50,817 cells",place,-3.5,-3.7,-16.4,0 (trial global route),not routed,9143.1,62942,53404,0.561,2.6,placement_density.rst
rtl_committed_bin_out_east,"committed RTL, 50,817 cells",place,-1.0,-1.0,-16.4,0 (trial global route),not routed,9156.8,62859,53321,0.561,2.4,placement_density.rst
route_first,"committed RTL, one engine, 39,356 cells",final,33.9,0.0,-2.8,0,0,8109.2,57484,48185,0.571,,clock_tree_and_route.rst
route_first_eco,"committed RTL, one engine, 39,356 cells",eco (sign-off),42.2,0.0,0.2,0,0,8109.9,57494,48195,0.571,,clock_tree_and_route.rst
signoff_first,"frozen RTL, one engine, 39,346 cells, die 288.900 x 231.120",eco (whole sign-off),48.8,0.0,2.5,0,"4,262 (2 rules, 140 of 696 windows)",8000.6,56280,46995,0.570,0.29,signoff_first.rst
grid_fix,"frozen RTL, one engine, M7 straps under M9",eco (drc and timing checks),48.6,0.0,2.1,0,"0 (140 of 696 windows)",,56300,47015,0.570,,grid_fix.rst
second_signoff_margin2,"frozen RTL with the commit rejection, one engine, 39,420 cells",eco (whole sign-off),57.2,0.0,0.8,0,0 (140 of 696 windows),8070.3,56875,47590,,0.54,second_signoff.rst
second_signoff,"frozen RTL with the commit rejection, one engine, 39,420 cells",eco (whole sign-off),57.2,0.0,5.1,0,0 (140 of 696 windows),8112.2,57448,48163,,0.54,second_signoff.rst
release_1_0,"frozen RTL with the commit rejection, one engine, 39,420 cells",eco (whole sign-off),57.2,0.0,5.1,0,"0 (five draws of 140 of 696 windows, about 276 distinct)",8112.2,57448,48163,,0.54,release_1_0.rst
gates_margin8,"SRAM clock gates, one engine, 39,297 cells",eco (sign-off slack),48.7,0.0,5.2,,not run,8096.6,57674,48389,,,sram_clock_gates.rst
gates_constraints_reread,"SRAM clock gates, one engine, 39,297 cells",eco (sign-off slack),48.7,0.0,6.2,,not run,8096.7,57676,48391,,,sram_clock_gates.rst
gates_margin14,"SRAM clock gates, one engine, 39,297 cells",eco (sign-off slack),50.0,0.0,10.5,1,not run,8349.4,60755,51470,,,sram_clock_gates.rst
release_1_1,"two RTL changes for power (SRAM and FIFO clock gates), one engine, 39,998 cells, 570 spares",eco (whole sign-off),84.7,0.0,13.1,0,"0 (five draws of 140 of 696 windows, 289 distinct)",8490.0,61697,52412,,0.38,release_1_1.rst
eco1_first,"ECO 1 on release 1.1, first change list, 60 spares, held flops on their nearest leaves",eco1 (own extraction),75.7,0.0,11.5,,0 (router),8490.0,61697,52412,,,eco1_layout.rst
eco1_first_far_leaves,"ECO 1, first change list, far held flops moved to leaves 4 and 1",eco1 (own extraction),75.7,0.0,10.2,,0 (router),8490.0,61697,52412,,,eco1_layout.rst
eco1_first_hold_buffer,"ECO 1, first change list, 61 spares, a spare buffer for hold into status_copy[4]",eco1 (sign-off slack),84.7,0.0,12.1,,0 (router),8490.0,61697,52412,,,eco1_layout.rst
eco1_second,"ECO 1, second change list, 64 spares, decode beside the node, reset through three spare buffers",eco1 (sign-off slack),84.7,0.0,11.8,,0 (router),8490.0,61697,52412,,,eco1_layout.rst
eco1_final,"ECO 1, final change list, 65 spares, a second spare buffer for hold into ring_out_data[6]",eco1 (own extraction),75.7,0.0,13.0,,0 (router),8490.0,61697,52412,,,eco1_layout.rst
release_1_2,"release 1.1 layout with ECO 1 (SAT_HELD and REVISION on 65 spares, metal only), 39,474 cells in the patched synthesis",eco1 (whole sign-off),84.7,0.0,13.1,0,"0 (default draw of 140 of 696 windows; 50 of the 160 windows that the rerouted nets cross)",8490.0,61697,52412,,0.38,release_1_2.rst
hold_a1,"release 1.3 netlist, seed 1, chains ordered on the tree, margins of 11 ps on the sign-off extraction",eco (own timing on the sign-off extraction),59.9,0.0,11.1,,,7879.7,54354,45069,,,hold_repair.rst
hold_a2,"release 1.3 netlist, seed 2, chains ordered on the tree, margins of 11 ps on the sign-off extraction",eco (own timing on the sign-off extraction),50.5,0.0,11.1,,,7866.8,53755,44470,,,hold_repair.rst
hold_a3,"release 1.3 netlist, seed 3, chains ordered on the tree, margins of 11 ps on the sign-off extraction",eco (own timing on the sign-off extraction),58.7,0.0,11.1,,,7907.5,54145,44860,,,hold_repair.rst
hold_b1,"release 1.3 netlist, seed 1, as a, with misses-only hold repair behind the tree (not kept)",eco (own timing on the sign-off extraction),61.3,0.0,11.1,,,7879.9,54392,45107,,,hold_repair.rst
hold_b2,"release 1.3 netlist, seed 2, as a, with misses-only hold repair behind the tree (not kept)",eco (own timing on the sign-off extraction),57.9,0.0,11.1,,,7885.2,53812,44527,,,hold_repair.rst
hold_b3,"release 1.3 netlist, seed 3, as a, with misses-only hold repair behind the tree (not kept)",eco (own timing on the sign-off extraction),42.9,0.0,11.1,,,7867.9,54205,44920,,,hold_repair.rst
hold_c1,"release 1.3 netlist, seed 1, as a, with delay cells in the hold repair (kept)",eco (own timing on the sign-off extraction),62.3,0.0,11.1,,,7792.6,53555,44270,,,hold_repair.rst
hold_c2,"release 1.3 netlist, seed 2, as a, with delay cells in the hold repair (kept)",eco (own timing on the sign-off extraction),58.7,0.0,11.0,,,7806.2,52916,43631,,,hold_repair.rst
hold_c3,"release 1.3 netlist, seed 3, as a, with delay cells in the hold repair (kept)",eco (own timing on the sign-off extraction),43.3,0.0,11.1,,,7775.9,53240,43955,,,hold_repair.rst
release_1_3,"new layout from the RTL with ECO 1, chains ordered on the clock tree, hold margins on the sign-off extraction, delay cells in the hold repair; 39,474 cells in synthesis",eco (whole sign-off),65.2,0.0,10.8,10 (global route),"0 (three draws of 140 of 696 windows, 238 distinct)",7865.5,53451,44166,,0.38,release_1_3.rst
rel13_at_800,"release 1.3 layout (built at 889 ps), timed at 800 ps",eco (sign-off slack only),-23.8,-142.4,10.8,,,7865.5,53451,44166,,,paths_800.rst
paths_800_s1,"release 1.3 RTL at 800 ps, seed 1",global_route,21.3,0.0,11.0,6,not routed,7826.0,53842,44557,,,paths_800.rst
paths_800_s2,"release 1.3 RTL at 800 ps, seed 2",global_route,29.9,0.0,10.9,1,not routed,7828.9,53587,44302,,,paths_800.rst
paths_800_s3,"release 1.3 RTL at 800 ps, seed 3",global_route,26.8,0.0,11.0,2,not routed,7808.5,53628,44343,,,paths_800.rst
paths_800_s2_eco,"release 1.3 RTL at 800 ps, seed 2",eco (sign-off slack and clocks),42.1,0.0,11.1,1 (global route),,7830.8,53621,44336,,,paths_800.rst
paths_800_s3_eco,"release 1.3 RTL at 800 ps, seed 3",eco (sign-off slack and clocks),23.7,0.0,10.8,2 (global route),,7811.1,53675,44390,,,paths_800.rst
release_1_4,"1.25 GHz grade: release 1.3 RTL built at 800 ps, seed 1; 40,019 cells in synthesis",eco (whole sign-off),35.2,0.0,11.0,6 (global route),"0 (three draws of 140 of 696 windows, 237 distinct)",7830.1,53914,44629,,0.41,release_1_4.rst
compact_s1,"release 1.4 RTL on the compact outline, seed 1",global_route,35.4,0.0,11.0,1,not routed,7915.4,52883,44414,,,compact_outline.rst
compact_s2,"release 1.4 RTL on the compact outline, seed 2",global_route,28.6,0.0,11.0,2,not routed,7898.4,53048,44579,,,compact_outline.rst
compact_s3,"release 1.4 RTL on the compact outline, seed 3",global_route,24.3,0.0,11.0,34,not routed,7807.8,52641,44172,,,compact_outline.rst
release_1_5,"release 1.5 on the released outline (release 1.4's layout, same final DEF), seed 1",eco (whole sign-off),35.2,0.0,11.0,6 (global route),"0 (release draw of 140 of 696 windows)",7830.1,53914,44629,,0.41,release_1_5.rst
release_1_5_compact,"release 1.5 on the compact outline, seed 1; 40,019 cells in synthesis",eco (whole sign-off),47.1,0.0,10.7,1 (global route),"0 (three draws of 122 of 609 windows, 206 distinct)",7917.6,52922,44453,,0.51,compact_outline.rst
first_write_compact,"5acbfc5 (first-write check, status acknowledge) on the compact outline, seed 1; 39,930 cells in synthesis",eco (whole sign-off),32.7,0.0,9.8,1 (global route),"0 (five draws of 122 of 609 windows, 257 distinct)",7866.4,53177,44708,,0.41,first_write_and_status_copy.rst
first_write_released,"5274626 (RTL of 5acbfc5) on the released outline, seed 1; 39,930 cells in synthesis",eco (whole sign-off),48.4,0.0,11.1,7 (global route),"0 (five draws of 140 of 696 windows, 293 distinct)",7864.5,54085,44800,,0.41,first_write_and_status_copy.rst
