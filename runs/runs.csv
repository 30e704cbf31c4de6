run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_part_1,synthesis,4,,,,,5108.6
synth_top_1,synthesis,-55,,,,,1799.7
part_place_186x108,global placement,-608.1,-104242.5,,0.0982,,6440
part_place_209x125,global placement,46.4,0.0,,0.0993,,6577
part_place_default_weight,global placement,-95.9,-3074.0,,0.0987,,
part_place_strong_weight,global placement,48.4,0.0,,0.0990,,6637
part_place_10807_flops,global placement,49.1,0.0,,0.0987,,6652
lanes_8_trial,synthesis,0,,,,,4240.6
lanes_24_trial,synthesis,4,,,,,5263.7
synth_part_lanes8,synthesis,4,,,,,5245.7
part_place_lanes8,global placement,67.0,0.0,,0.0998,,6470
top_place_lanes8,placement,80.7,0.0,,0.0895,,3348.3
part_cts_lanes8,clock tree,2.6,0.0,6.5,,,6917
part_groute_lanes8,global route,,,,9236,,
part_groute_latent22_cdf34,global route,,,,4,,
part_place_channels_wide,global placement,60.0,0.0,,0.0985,,6468
top_place_channels_wide,placement,51.0,0.0,,0.0906,,3392.2
part_cts_channels_wide,clock tree,37.2,0.0,6.8,,,
top_cts_first,clock tree,-306.3,-52062.2,4.4,,,
part_groute_free_placement,global route,-50.6,-341.7,-9.9,4,,
part_droute_free_placement,detailed route,25.3,0.0,0.4,2,1232,
part_place_pin_strips,global placement,58.1,0.0,,0.0995,,6255
part_cts_pin_strips,clock tree,3.4,0.0,5.0,,,6782
part_groute_pin_strips,global route,-69.6,-311.6,-15.4,4,,
part_route_pin_strips,detailed route,2.6,0.0,-6.1,4,41,
top_place_pin_strips,placement,84.4,0.0,,,,3366.4
part_route_cdf_gap,detailed route,27.7,0.0,5.7,0,2653,
part_route_cdf_gap_east_strip,detailed route,18.4,0.0,3.5,0,151,
part_route_eco_447_nets,detailed route,,,,,1194,
part_route_weight_channel_20p752,detailed route,5.0,0.0,7.0,0,0,19122
part_route_port_buffers,detailed route,43.0,0.0,6.6,0,0,
part_route_held_scan_tree,detailed route,34.6,0.0,6.5,0,0,
part_signoff_3,sign-off,39.5,0.0,6.2,,0,6986.4
top_cts_clones,clock tree,-161.9,-10371.8,-53.6,,,
top_cts_held_tree,clock tree,-244.9,-9785.3,5.1,,,
top_cts_east_scan_ports,clock tree,-54.7,-164.2,6.4,,,
top_cts_guides_removed,clock tree,3.3,0.0,5.0,0,,
top_route_first,detailed route,102.9,0.0,5.8,0,0,
top_route_spine_lead,detailed route,49.6,0.0,8.4,2,0,111066
top_route_blocked_abstract,global route,-745.2,-252302.9,-24.4,1727,,
part_route_free_test_ports,repaired global route (detailed route stopped),27.4,0.0,-1.0,1,18,
part_route_cdf_density,detailed route,39.5,0.0,6.6,0,0,19019
top_gr_blocked_band45,global route,-840.1,,,1,,
top_gr_blocked_band60,global route,-642.3,,,0,,
top_gr_blocked_band45_routability,global route,-274.2,,,0,,
top_route_band45_channels,detailed route,27.5,0.0,6.5,0,0,111837
top_route_band45_centre60,detailed route,11.2,0.0,8.2,0,0,112076
top_route_blocked_band45,detailed route,17.3,0.0,6.8,0,0,111852
top_route_bump_mesh_m6_moved,detailed route,34.3,0.0,6.2,0,0,111790
top_route_bump_mesh_m6_half_pitch,detailed route,36.1,0.0,6.0,0,0,112059
top_route_3to2_north_blocked,detailed route,-53.2,-287.3,5.1,0,0,
top_route_3to2_lane_buffers_channel,global route,,,,20000,,
top_route_3to2_bridge_centre,detailed route,53.6,0.0,5.5,0,0,
top_route_3to2_centre_logic,detailed route,65.3,0.0,14.7,0,0,
top_route_3to2_rst_async,detailed route,40.2,0.0,12.1,0,0,
top_route_3to2_port_buffers,detailed route,29.4,0.0,11.4,0,0,111277
top_route_3to2_chains_cut,detailed route,32.3,0.0,8.6,0,0,111314
top_signoff_3to2,sign-off,29.7,0.0,8.2,0,0,111314
part_eco,sign-off,40.0,0.0,5.3,0,0,18949
top_eco,sign-off,29.7,0.0,8.2,0,0,111314
part_eco2_nand_nor_centre,detailed route,-230.5,-34736.0,6.6,0,0,18949
part_eco2_nand_nor,detailed route,-313.1,-51784.1,6.6,0,0,18949
part_eco2_split,detailed route,-210.3,-30749.5,6.6,0,0,18949
part_eco2_ao22,detailed route,-99.5,-10652.4,6.6,0,0,18949
part_eco2_ao22_nand,detailed route,30.7,0.0,6.6,0,0,18949
part_eco2_signoff,sign-off,40.0,0.0,5.3,0,0,18949
top_eco2_signoff,sign-off,29.7,0.0,8.2,0,0,111314
fast_part_place_r1,global placement,17.6,0.0,,,,
fast_part_place_r2,global placement,46.5,0.0,,,,18461
fast_part_cts_r2,clock tree,21.3,0.0,5.0,,,
fast_part_route_r2,detailed route,10.9,0.0,6.3,0,0,19137
fast_top_place_r2,global placement,64.5,0.0,,,,110566
fast_top_cts_r2,clock tree,12.4,0.0,5.3,,,
fast_top_route_r2,detailed route,31.1,0.0,9.6,0,0,111693
fast_part_signoff,sign-off,10.9,0.0,6.1,0,0,19137
fast_top_signoff,sign-off,43.2,0.0,5.8,0,0,111693
flat_frozen_ss,flat timing SS,20.3,0.0,27.8,,,
flat_frozen_ff,flat timing FF,235.6,0.0,5.2,,,
flat_release_1_0_ss,flat timing SS,21.6,0.0,27.8,,,
flat_release_1_0_ff,flat timing FF,234.9,0.0,5.2,,,
flat_release_1_1_ss,flat timing SS,21.0,0.0,27.8,,,
flat_release_1_1_ff,flat timing FF,235.2,0.0,5.2,,,
flat_release_2_0_ss,flat timing SS,23.7,0.0,20.5,,,
flat_release_2_0_ff,flat timing FF,190.4,0.0,5.7,,,
