name,figure,value
baq_chip,bench_lane_msps,120.029
baq_chip,cell_area_um2,1.12924e+06
baq_chip,core_area_um2,3.08455e+06
baq_chip,die_area_um2,6.0516e+06
baq_chip,excepted_endpoints,9148
baq_chip,exceptions,21
baq_chip,hold_slack_ns,0.037951
baq_chip,max_delays_ns,58.33
baq_chip,period_ns,8.33
baq_chip,power_mw,133.013
baq_chip,setup_slack_ns,0.469581
baq_chip,synth_cells,105965
baq_chip,timed_endpoints,32867
baq_chip,wire_length_um,2.6942e+06
baq_chip_eco1,bench_lane_msps,120.029
baq_chip_eco1,cell_area_um2,1.12286e+06
baq_chip_eco1,core_area_um2,3.08455e+06
baq_chip_eco1,die_area_um2,6.0516e+06
baq_chip_eco1,excepted_endpoints,9166
baq_chip_eco1,exceptions,21
baq_chip_eco1,hold_slack_ns,0.075318
baq_chip_eco1,max_delays_ns,58.33
baq_chip_eco1,period_ns,8.33
baq_chip_eco1,power_mw,132.721
baq_chip_eco1,setup_slack_ns,0.367418
baq_chip_eco1,synth_cells,105834
baq_chip_eco1,timed_endpoints,32845
baq_chip_eco1,wire_length_um,2.71948e+06
