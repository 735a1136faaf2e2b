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
apricot_tnr_eco1,bench_tile_cycles,256
apricot_tnr_eco1,cell_area_um2,879247
apricot_tnr_eco1,core_area_um2,5.91411e+06
apricot_tnr_eco1,die_area_um2,6.01379e+06
apricot_tnr_eco1,eco_cells,241
apricot_tnr_eco1,excepted_endpoints,2748
apricot_tnr_eco1,exceptions,15
apricot_tnr_eco1,hold_slack_ns,0.063849
apricot_tnr_eco1,max_delays_ns,16.9
apricot_tnr_eco1,period_ns,11.9
apricot_tnr_eco1,power_mw,152.877
apricot_tnr_eco1,setup_slack_ns,0.197446
apricot_tnr_eco1,synth_cells,58006
apricot_tnr_eco1,timed_endpoints,80062
apricot_tnr_eco1,wire_length_um,4.8975e+06
apricot_tnr_eco1_eco2,bench_tile_cycles,256
apricot_tnr_eco1_eco2,cell_area_um2,880498
apricot_tnr_eco1_eco2,core_area_um2,5.91411e+06
apricot_tnr_eco1_eco2,die_area_um2,6.01379e+06
apricot_tnr_eco1_eco2,eco_cells,241
apricot_tnr_eco1_eco2,excepted_endpoints,2772
apricot_tnr_eco1_eco2,exceptions,15
apricot_tnr_eco1_eco2,hold_slack_ns,0.06399
apricot_tnr_eco1_eco2,max_delays_ns,16.9
apricot_tnr_eco1_eco2,period_ns,11.9
apricot_tnr_eco1_eco2,power_mw,152.952
apricot_tnr_eco1_eco2,setup_slack_ns,0.196399
apricot_tnr_eco1_eco2,synth_cells,58003
apricot_tnr_eco1_eco2,timed_endpoints,80164
apricot_tnr_eco1_eco2,wire_length_um,4.912e+06
apricot_tnr_eco2,bench_tile_cycles,256
apricot_tnr_eco2,cell_area_um2,879737
apricot_tnr_eco2,core_area_um2,5.91411e+06
apricot_tnr_eco2,die_area_um2,6.01379e+06
apricot_tnr_eco2,eco_cells,297
apricot_tnr_eco2,excepted_endpoints,2772
apricot_tnr_eco2,exceptions,15
apricot_tnr_eco2,hold_slack_ns,0.063397
apricot_tnr_eco2,max_delays_ns,16.9
apricot_tnr_eco2,period_ns,11.9
apricot_tnr_eco2,power_mw,152.877
apricot_tnr_eco2,setup_slack_ns,0.295136
apricot_tnr_eco2,synth_cells,59607
apricot_tnr_eco2,timed_endpoints,80116
apricot_tnr_eco2,wire_length_um,4.89423e+06
