name,figure,value
apricot_tnr,bench_tile_cycles,256
apricot_tnr,cell_area_um2,899723
apricot_tnr,core_area_um2,5.91411e+06
apricot_tnr,die_area_um2,6.01379e+06
apricot_tnr,excepted_endpoints,2756
apricot_tnr,exceptions,15
apricot_tnr,hold_slack_ns,0.098265
apricot_tnr,max_delays_ns,16.9
apricot_tnr,period_ns,11.9
apricot_tnr,power_mw,115.143
apricot_tnr,setup_slack_ns,0.280476
apricot_tnr,synth_cells,57682
apricot_tnr,timed_endpoints,80020
apricot_tnr,wire_length_um,4.4239e+06
apricot_tnr_eco1,bench_tile_cycles,256
apricot_tnr_eco1,cell_area_um2,901142
apricot_tnr_eco1,core_area_um2,5.91411e+06
apricot_tnr_eco1,die_area_um2,6.01379e+06
apricot_tnr_eco1,eco_cells,265
apricot_tnr_eco1,excepted_endpoints,2756
apricot_tnr_eco1,exceptions,15
apricot_tnr_eco1,hold_slack_ns,0.067527
apricot_tnr_eco1,max_delays_ns,16.9
apricot_tnr_eco1,period_ns,11.9
apricot_tnr_eco1,power_mw,115.266
apricot_tnr_eco1,setup_slack_ns,0.284103
apricot_tnr_eco1,synth_cells,57988
apricot_tnr_eco1,timed_endpoints,80068
apricot_tnr_eco1,wire_length_um,4.45269e+06
apricot_tnr_eco1_eco2,bench_tile_cycles,256
apricot_tnr_eco1_eco2,cell_area_um2,902676
apricot_tnr_eco1_eco2,core_area_um2,5.91411e+06
apricot_tnr_eco1_eco2,die_area_um2,6.01379e+06
apricot_tnr_eco1_eco2,eco_cells,263
apricot_tnr_eco1_eco2,excepted_endpoints,2780
apricot_tnr_eco1_eco2,exceptions,15
apricot_tnr_eco1_eco2,hold_slack_ns,0.081847
apricot_tnr_eco1_eco2,max_delays_ns,16.9
apricot_tnr_eco1_eco2,period_ns,11.9
apricot_tnr_eco1_eco2,power_mw,115.328
apricot_tnr_eco1_eco2,setup_slack_ns,0.284277
apricot_tnr_eco1_eco2,synth_cells,58471
apricot_tnr_eco1_eco2,timed_endpoints,80170
apricot_tnr_eco1_eco2,wire_length_um,4.47321e+06
apricot_tnr_eco2,bench_tile_cycles,256
apricot_tnr_eco2,cell_area_um2,901324
apricot_tnr_eco2,core_area_um2,5.91411e+06
apricot_tnr_eco2,die_area_um2,6.01379e+06
apricot_tnr_eco2,eco_cells,271
apricot_tnr_eco2,excepted_endpoints,2780
apricot_tnr_eco2,exceptions,15
apricot_tnr_eco2,hold_slack_ns,0.098265
apricot_tnr_eco2,max_delays_ns,16.9
apricot_tnr_eco2,period_ns,11.9
apricot_tnr_eco2,power_mw,115.191
apricot_tnr_eco2,setup_slack_ns,0.229225
apricot_tnr_eco2,synth_cells,57651
apricot_tnr_eco2,timed_endpoints,80122
apricot_tnr_eco2,wire_length_um,4.44293e+06
