name,figure,value
eca_array,bench_batch_cycles,570
eca_array,cell_area_um2,7649.13
eca_array,core_area_um2,177204
eca_array,die_area_um2,177204
eca_array,excepted_endpoints,0
eca_array,exceptions,2
eca_array,hold_slack_ns,0.00406
eca_array,period_ns,1.111
eca_array,power_mw,143.079
eca_array,setup_slack_ns,0.01741
eca_array,synth_cells,43883
eca_array,timed_endpoints,29984
eca_array,wire_length_um,825349
eca_tile,bench_batch_cycles,570
eca_tile,cell_area_um2,4709.51
eca_tile,core_area_um2,7701.77
eca_tile,die_area_um2,7894.05
eca_tile,excepted_endpoints,0
eca_tile,exceptions,2
eca_tile,hold_slack_ns,0.007031
eca_tile,period_ns,1.111
eca_tile,power_mw,5.40913
eca_tile,setup_slack_ns,0.026287
eca_tile,synth_cells,29174
eca_tile,timed_endpoints,25274
eca_tile,wire_length_um,145535
