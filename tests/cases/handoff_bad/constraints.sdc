# Bad input for the hand-off SDC: one budget adds the mean arrival by hand, which the writer must refuse
create_clock -name clk -period 8.695 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.8 [get_ports line_in_data*]
set_output_delay -clock clk -max [expr {3.8 - [mean_clock_arrival clk]}] [get_ports line_out_data*]
