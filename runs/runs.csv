run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_part_1,synthesis,4,,,,,5108.6
synth_top_1,synthesis,-55,,,,,1799.7
part_place_186x108,global placement,-608.1,-104242.5,,0.0982,,6440
part_place_209x125,global placement,46.4,0.0,,0.0993,,6577
part_place_default_weight,global placement,-95.9,-3074.0,,0.0987,,
part_place_strong_weight,global placement,48.4,0.0,,0.0990,,6637
part_place_10807_flops,global placement,49.1,0.0,,0.0987,,6652
