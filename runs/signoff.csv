name,figure,value
cep_part,cell_area_um2,488943
cep_part,core_area_um2,1.52731e+06
cep_part,die_area_um2,1.54995e+06
cep_part,excepted_endpoints,6
cep_part,exceptions,6
cep_part,hold_slack_ns,0.030491
cep_part,max_delays_ns,8
cep_part,period_ns,8.695
cep_part,power_mw,17.7789
cep_part,setup_slack_ns,1.63339
cep_part,synth_cells,17751
cep_part,timed_endpoints,28903
cep_part,wire_length_um,1.42972e+06
