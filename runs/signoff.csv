name,figure,value
stavanger_dict,bench_bist_cycles,32397
stavanger_dict,bench_peak_lane_pct,100
stavanger_dict,bench_plain_lane_pct,100
stavanger_dict,bench_sustained_lane_pct,98
stavanger_dict,cell_area_um2,17488.2
stavanger_dict,core_area_um2,90192.5
stavanger_dict,die_area_um2,91497
stavanger_dict,excepted_endpoints,42250
stavanger_dict,exceptions,14
stavanger_dict,hold_slack_ns,0.005112
stavanger_dict,max_delays_ns,0.851
stavanger_dict,multicycles,3
stavanger_dict,period_ns,0.851
stavanger_dict,power_mw,183.026
stavanger_dict,setup_slack_ns,0.038292
stavanger_dict,synth_cells,84673
stavanger_dict,timed_endpoints,259034
stavanger_dict,wire_length_um,1.91163e+06
stavanger_dict_1250,bench_bist_cycles,32362
stavanger_dict_1250,bench_peak_lane_pct,100
stavanger_dict_1250,bench_plain_lane_pct,100
stavanger_dict_1250,bench_sustained_lane_pct,98
stavanger_dict_1250,cell_area_um2,17403.7
stavanger_dict_1250,core_area_um2,90192.5
stavanger_dict_1250,die_area_um2,91497
stavanger_dict_1250,excepted_endpoints,42250
stavanger_dict_1250,exceptions,14
stavanger_dict_1250,hold_slack_ns,0.006095
stavanger_dict_1250,max_delays_ns,0.8
stavanger_dict_1250,multicycles,3
stavanger_dict_1250,period_ns,0.8
stavanger_dict_1250,power_mw,191.667
stavanger_dict_1250,setup_slack_ns,0.021232
stavanger_dict_1250,synth_cells,84800
stavanger_dict_1250,timed_endpoints,258944
stavanger_dict_1250,wire_length_um,1.91133e+06
