name,figure,value
apricot_tnr,bench_tile_cycles,256
apricot_tnr,cell_area_um2,878033
apricot_tnr,core_area_um2,5.91411e+06
apricot_tnr,die_area_um2,6.01379e+06
apricot_tnr,excepted_endpoints,2748
apricot_tnr,exceptions,15
apricot_tnr,hold_slack_ns,0.063693
apricot_tnr,max_delays_ns,16.9
apricot_tnr,period_ns,11.9
apricot_tnr,power_mw,152.763
apricot_tnr,setup_slack_ns,0.201304
apricot_tnr,synth_cells,57924
apricot_tnr,timed_endpoints,80014
apricot_tnr,wire_length_um,4.86682e+06
