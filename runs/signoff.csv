name,figure,value
cep_part,cell_area_um2,497142
cep_part,core_area_um2,1.52731e+06
cep_part,die_area_um2,1.54995e+06
cep_part,excepted_endpoints,6
cep_part,exceptions,6
cep_part,hold_slack_ns,0.052728
cep_part,max_delays_ns,8
cep_part,period_ns,8.695
cep_part,power_mw,18.0688
cep_part,setup_slack_ns,1.56476
cep_part,synth_cells,17751
cep_part,timed_endpoints,28903
cep_part,wire_length_um,1.58129e+06
cep_part_133,cell_area_um2,497142
cep_part_133,core_area_um2,1.52731e+06
cep_part_133,die_area_um2,1.54995e+06
cep_part_133,excepted_endpoints,6
cep_part_133,exceptions,6
cep_part_133,hold_slack_ns,0.052728
cep_part_133,max_delays_ns,7.5
cep_part_133,period_ns,7.5
cep_part_133,power_mw,20.9489
cep_part_133,setup_slack_ns,0.36976
cep_part_133,synth_cells,17751
cep_part_133,timed_endpoints,28903
cep_part_133,wire_length_um,1.58129e+06
cep_top,bench_line_latency_cycles,7
cep_top,bench_packet_cycles,71
cep_top,cell_area_um2,963987
cep_top,core_area_um2,8.37552e+06
cep_top,die_area_um2,8.42617e+06
cep_top,excepted_endpoints,384
cep_top,exceptions,14
cep_top,hold_slack_ns,0.045234
cep_top,max_delays_ns,8
cep_top,period_ns,8.695
cep_top,power_mw,93.1816
cep_top,setup_slack_ns,1.49932
cep_top,synth_cells,30298
cep_top,timed_endpoints,54072
cep_top,wire_length_um,4.12676e+06
cep_top-eco,bench_line_latency_cycles,7
cep_top-eco,bench_packet_cycles,71
cep_top-eco,cell_area_um2,966554
cep_top-eco,core_area_um2,8.37552e+06
cep_top-eco,die_area_um2,8.42617e+06
cep_top-eco,excepted_endpoints,384
cep_top-eco,exceptions,14
cep_top-eco,hold_slack_ns,0.045466
cep_top-eco,max_delays_ns,8
cep_top-eco,period_ns,8.695
cep_top-eco,power_mw,93.3168
cep_top-eco,setup_slack_ns,1.41115
cep_top-eco,synth_cells,30456
cep_top-eco,timed_endpoints,54186
cep_top-eco,wire_length_um,4.16917e+06
cep_top-eco-133,bench_line_latency_cycles,7
cep_top-eco-133,bench_packet_cycles,71
cep_top-eco-133,cell_area_um2,966554
cep_top-eco-133,core_area_um2,8.37552e+06
cep_top-eco-133,die_area_um2,8.42617e+06
cep_top-eco-133,excepted_endpoints,384
cep_top-eco-133,exceptions,14
cep_top-eco-133,hold_slack_ns,0.045466
cep_top-eco-133,max_delays_ns,7.5
cep_top-eco-133,period_ns,7.5
cep_top-eco-133,power_mw,108.132
cep_top-eco-133,setup_slack_ns,0.21615
cep_top-eco-133,synth_cells,30456
cep_top-eco-133,timed_endpoints,54186
cep_top-eco-133,wire_length_um,4.16917e+06
