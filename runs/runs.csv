run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
tile_synth_1,eca_tile,synth,,,,,,3940,uncommitted
tile_place_1,eca_tile,place,19.3,0,,,,4469,uncommitted
tile_synth_2,eca_tile,synth,,,,,,3983,c426ecb
tile_place_2,eca_tile,place,55.8,0,10.9,,,4430,c426ecb
tile_place_3,eca_tile,place,72.4,0,10.9,,,4431,c426ecb
array_synth_1,eca_array,synth,,,,,,5779,uncommitted
array_synth_2,eca_array,synth,,,,,,5733,a3bba5a
array_synth_3,eca_array,synth,,,,,,5161,17cac78
tile_place_4,eca_tile,place,97.0,0,10.8,,,4400,17cac78
array_place_1,eca_array,place,-187.1,-15798,,,,7149,uncommitted
array_place_2,eca_array,place,-169.9,-8449,,,,7321,a3bba5a
array_groute_2,eca_array,groute,-207.2,-26161,,0,,7321,a3bba5a
array_synth_4,eca_array,synth,,,,,,5223,c8d4204
array_place_3,eca_array,place,0.4,0,,,,6251,uncommitted c8d4204
array_groute_3,eca_array,groute,-158.1,-3977,,0,,6251,uncommitted c8d4204
tile_place_5,eca_tile,place,104.7,0,11.0,,,4393,uncommitted 8725034
tile_stitch_1,eca_tile,stitch,87.8,0,7.3,,,4400,uncommitted 8725034
tile_cts_1,eca_tile,cts,14.3,0,1.3,,,4926,uncommitted 8725034
tile_groute_1,eca_tile,groute,7.3,0,5.0,0,,4943,uncommitted 8725034
tile_route_1,eca_tile,route,,,,0,11583,4943,uncommitted 8725034
tile_groute_2,eca_tile,groute,8.6,0,-3.8,0,,4944,uncommitted 8725034
tile_route_2,eca_tile,route,,,,0,9478,4944,uncommitted 8725034
tile_ir_1,eca_tile,ir,,,,,,4393,777ed07
tile_route_3,eca_tile,route,,,,0,1132,4944,8e3e091
tile_cts_2,eca_tile,cts,66.3,0,8.9,,,4721,7c12f1b
tile_place_6,eca_tile,place,81.6,0,10.9,,,4418,ee2c3d6
tile_stitch_2,eca_tile,stitch,73.2,0,10.8,,,4418,ee2c3d6
tile_cts_3,eca_tile,cts,39.8,0,5.7,,,4736,ee2c3d6
tile_groute_3,eca_tile,groute,-1.1,,8.6,0,,4739,ee2c3d6
array_place_4,eca_array,place,2.0,0,,,,6257,uncommitted 3b8fb3b
array_cts_1,eca_array,cts,-141.8,-292,1.6,,,7234,uncommitted 3b8fb3b
array_cts_2,eca_array,cts,-35.3,-156,1.5,,,7099,uncommitted 3b8fb3b
array_groute_4,eca_array,groute,-18.0,-151,-24.8,0,,7166,uncommitted 3b8fb3b
tile_route_4,eca_tile,route,,,,0,0,4739,ee2c3d6
array_place_5,eca_array,place,1.5,0,,,,6256,1a75453
array_stitch_2,eca_array,stitch,5.2,0,27.5,,,6276,1a75453
array_cts_3,eca_array,cts,-6.0,,9.1,,,7186,1a75453
array_groute_5,eca_array,groute,-27.1,-273.2,-1.1,0,,7288,1a75453
tile_route_5,eca_tile,route,,,,0,0,4739,ee2c3d6
tile_final_1,eca_tile,final,26.3,0,7.0,,,4739,ee2c3d6
array_place_6,eca_array,place,5.4,0,,,,6252,39a4bfd
array_stitch_3,eca_array,stitch,6.1,0,11.5,,,6269,39a4bfd
array_cts_4,eca_array,cts,1.2,0,6.5,,,7260,39a4bfd
array_groute_6,eca_array,groute,-43.8,-170.5,-9.5,0,,7404,511ea35
array_route_1,eca_array,route,,,,0,0,7404,511ea35
array_final_1,eca_array,final,-54.5,-385.5,-25.1,,0,7404,2bbeeaf
tile_route_6,eca_tile,route,,,,0,0,4739,0e51f97
tile_final_2,eca_tile,final,26.3,0,7.0,,0,4739,0e51f97
array_route_2,eca_array,route,,,,0,0,7404,0e51f97
array_final_2,eca_array,final,-54.5,-385.5,-25.1,,0,7404,0e51f97
array_eco_1,eca_array,eco,,,,,785,,0e51f97
array_synth_5,eca_array,synth,,,,,,,c4e0530
array_place_7,eca_array,place,,,,,,,c4e0530
array_synth_6,eca_array,synth,,,,,,,63a560d
array_place_8,eca_array,place,,,,,,,63a560d
array_stitch_4,eca_array,stitch,,,,,,,63a560d
array_place_9,eca_array,place,-43.6,-340.8,,,,,0edfc1b
array_stitch_5,eca_array,stitch,5.3,0,11.5,,,,5db3d9d
array_cts_5,eca_array,cts,5.1,0,6.9,,,,5db3d9d
array_groute_7,eca_array,groute,-95.9,,-51.4,0,,,5db3d9d
array_cts_6,eca_array,cts,5.1,0,6.9,,,,3a2aa30
array_groute_8,eca_array,groute,-95.9,,-51.4,0,,,3a2aa30
array_groute_9,eca_array,groute,-100.2,,-51.0,0,,,3a2aa30
array_groute_10,eca_array,groute,-20.2,-44.7,5.1,0,,,3a2aa30
array_route_3,eca_array,route,,,,0,0,,3a2aa30
array_final_3,eca_array,final,0.0,0,-17.0,,0,7204,3a2aa30
array_eco_1,eca_array,eco_place,7.3,,5.1,,,,c2aea62
array_eco_2,eca_array,eco_clock,,,,,,,c2aea62
array_eco_3,eca_array,eco,11.0,0,-0.3,,0,,bcf4894
array_eco_vt_1,eca_array,eco_vt,11.0,0,3.1,,0,,79eb7db
clean_signoff_1,eca_array,make signoff (clean checkout; 28024 s wall),11.0,0,,,0,,39c9237
tile_route_7,eca_tile,route,,,,0,0,4739,3809542
tile_final_3,eca_tile,final,26.3,0,7.0,,0,4739,3809542
array_groute_11,eca_array,groute,-67.3,-435.6,-14.4,0,,,uncommitted
array_groute_12,eca_array,groute,-93.7,-872.0,4.6,0,,,3809542
array_route_4,eca_array,route,,,,0,0,,3809542
array_final_4,eca_array,final,-39.2,-195.7,-15.0,,0,,3809542
array_groute_13,eca_array,groute,-70.4,-679.0,0.0,0,,,5aece22
array_eco_4,eca_array,eco,,,,,,,3809542
array_cts_7,eca_array,cts,6.2,0,-13.9,,,,5aece22
array_route_5,eca_array,route,,,,0,0,,5aece22
array_final_5,eca_array,final,-27.8,-90.7,-24.8,,0,,5aece22
array_signoff_final_5,eca_array,signoff,-27.8,-90.7,-24.8,,0,7561,5aece22
array_cts_8,eca_array,cts,10.1,0,7.1,,,,c53e8cc
array_groute_14,eca_array,groute,-19.2,-19.2,4.9,0,,,uncommitted
array_eco_5,eca_array,eco,,,,,,,95f612a
array_eco_6,eca_array,eco,8.3,0.0,-13.3,,191,,7f42941
array_groute_15,eca_array,groute,5.1,0.0,3.7,0,,,3ec0e7e
array_route_6,eca_array,route,,,,0,0,,3ec0e7e
array_final_6,eca_array,final,-3.6,-3.6,-16.3,,0,,3ec0e7e
array_eco_7,eca_array,eco,13.4,0.0,-2.2,,58,,3ec0e7e
array_signoff_clean_1,eca_array,signoff,13.4,0.0,4.1,,43,7600,3ec0e7e
array_eco_8,eca_array,eco,13.3,0.0,-2.8,,79,,32bca8c
array_eco_9,eca_array,eco,13.3,0.0,-2.8,,0,,8895e69
array_signoff_2,eca_array,signoff,13.3,0.0,4.2,,0,7606,fdeb6d4
array_eco_10,eca_array,eco,13.4,0.0,-3.4,,0,,7ee1bb7
array_signoff_clean_2,eca_array,signoff,13.4,0.0,4.2,0,0,7606,7ee1bb7
array_place_10,eca_array,place,,,,,,,e0b1437
array_groute_16,eca_array,groute,-49.1,-99.1,3.7,0,,,e0b1437
array_final_7,eca_array,final,-3.9,-3.9,-8.7,,0,,e0b1437
array_eco_11,eca_array,eco,17.4,0.0,3.9,,10,,e0b1437
array_signoff_clean_3,eca_array,signoff,17.4,0.0,4.1,0,0,7649,e0b1437
array_signoff_clean_4,eca_array,signoff,17.4,0.0,4.1,0,0,7649,6f3eb09
array_signoff_clean_5,eca_array,signoff,17.4,0.0,4.1,0,0,7649,dd3c73e
