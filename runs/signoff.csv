name,figure,value
cep_part,cell_area_um2,529961
cep_part,core_area_um2,1.52731e+06
cep_part,die_area_um2,1.54995e+06
cep_part,excepted_endpoints,6
cep_part,exceptions,6
cep_part,hold_slack_ns,0.039197
cep_part,max_delays_ns,8
cep_part,period_ns,8.695
cep_part,power_mw,19.4317
cep_part,setup_slack_ns,1.58977
cep_part,synth_cells,18406
cep_part,timed_endpoints,30739
cep_part,wire_length_um,1.69444e+06
cep_part_133,cell_area_um2,529961
cep_part_133,core_area_um2,1.52731e+06
cep_part_133,die_area_um2,1.54995e+06
cep_part_133,excepted_endpoints,6
cep_part_133,exceptions,6
cep_part_133,hold_slack_ns,0.039197
cep_part_133,max_delays_ns,7.5
cep_part_133,period_ns,7.5
cep_part_133,power_mw,22.5291
cep_part_133,setup_slack_ns,0.39477
cep_part_133,synth_cells,18406
cep_part_133,timed_endpoints,30739
cep_part_133,wire_length_um,1.69444e+06
cep_top,bench_line_latency_cycles,7
cep_top,bench_packet_cycles,71
cep_top,cell_area_um2,980596
cep_top,core_area_um2,8.37552e+06
cep_top,die_area_um2,8.42617e+06
cep_top,excepted_endpoints,384
cep_top,exceptions,14
cep_top,hold_slack_ns,0.075902
cep_top,max_delays_ns,8
cep_top,period_ns,8.695
cep_top,power_mw,98.8483
cep_top,setup_slack_ns,1.57161
cep_top,synth_cells,30430
cep_top,timed_endpoints,54326
cep_top,wire_length_um,4.2128e+06
cep_top_133,bench_line_latency_cycles,7
cep_top_133,bench_packet_cycles,71
cep_top_133,cell_area_um2,980596
cep_top_133,core_area_um2,8.37552e+06
cep_top_133,die_area_um2,8.42617e+06
cep_top_133,excepted_endpoints,384
cep_top_133,exceptions,14
cep_top_133,hold_slack_ns,0.075902
cep_top_133,max_delays_ns,7.5
cep_top_133,period_ns,7.5
cep_top_133,power_mw,114.548
cep_top_133,setup_slack_ns,0.580088
cep_top_133,synth_cells,30430
cep_top_133,timed_endpoints,54326
cep_top_133,wire_length_um,4.2128e+06
