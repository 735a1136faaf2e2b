name,figure,value
apricot_tnr,bench_tile_cycles,256
apricot_tnr,cell_area_um2,900059
apricot_tnr,core_area_um2,5.91411e+06
apricot_tnr,die_area_um2,6.01379e+06
apricot_tnr,excepted_endpoints,2749
apricot_tnr,exceptions,15
apricot_tnr,hold_slack_ns,0.088371
apricot_tnr,max_delays_ns,16.9
apricot_tnr,period_ns,11.9
apricot_tnr,power_mw,114.699
apricot_tnr,setup_slack_ns,0.212287
apricot_tnr,synth_cells,57509
apricot_tnr,timed_endpoints,80023
apricot_tnr,wire_length_um,4.41884e+06
apricot_tnr_eco1,bench_tile_cycles,256
apricot_tnr_eco1,cell_area_um2,901558
apricot_tnr_eco1,core_area_um2,5.91411e+06
apricot_tnr_eco1,die_area_um2,6.01379e+06
apricot_tnr_eco1,eco_cells,253
apricot_tnr_eco1,excepted_endpoints,2749
apricot_tnr_eco1,exceptions,15
apricot_tnr_eco1,hold_slack_ns,0.088589
apricot_tnr_eco1,max_delays_ns,16.9
apricot_tnr_eco1,period_ns,11.9
apricot_tnr_eco1,power_mw,114.819
apricot_tnr_eco1,setup_slack_ns,0.232996
apricot_tnr_eco1,synth_cells,57779
apricot_tnr_eco1,timed_endpoints,80071
apricot_tnr_eco1,wire_length_um,4.45111e+06
apricot_tnr_eco1_eco2,bench_tile_cycles,256
apricot_tnr_eco1_eco2,cell_area_um2,903085
apricot_tnr_eco1_eco2,core_area_um2,5.91411e+06
apricot_tnr_eco1_eco2,die_area_um2,6.01379e+06
apricot_tnr_eco1_eco2,eco_cells,248
apricot_tnr_eco1_eco2,excepted_endpoints,2773
apricot_tnr_eco1_eco2,exceptions,15
apricot_tnr_eco1_eco2,hold_slack_ns,0.088214
apricot_tnr_eco1_eco2,max_delays_ns,16.9
apricot_tnr_eco1_eco2,period_ns,11.9
apricot_tnr_eco1_eco2,power_mw,114.857
apricot_tnr_eco1_eco2,setup_slack_ns,0.231642
apricot_tnr_eco1_eco2,synth_cells,58142
apricot_tnr_eco1_eco2,timed_endpoints,80173
apricot_tnr_eco1_eco2,wire_length_um,4.46873e+06
apricot_tnr_eco2,bench_tile_cycles,256
apricot_tnr_eco2,cell_area_um2,901756
apricot_tnr_eco2,core_area_um2,5.91411e+06
apricot_tnr_eco2,die_area_um2,6.01379e+06
apricot_tnr_eco2,eco_cells,297
apricot_tnr_eco2,excepted_endpoints,2773
apricot_tnr_eco2,exceptions,15
apricot_tnr_eco2,hold_slack_ns,0.088534
apricot_tnr_eco2,max_delays_ns,16.9
apricot_tnr_eco2,period_ns,11.9
apricot_tnr_eco2,power_mw,114.759
apricot_tnr_eco2,setup_slack_ns,0.252726
apricot_tnr_eco2,synth_cells,57774
apricot_tnr_eco2,timed_endpoints,80125
apricot_tnr_eco2,wire_length_um,4.44172e+06
