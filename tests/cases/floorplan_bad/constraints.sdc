# Deliberately broken constraints for placed.def: one query matches nothing, and the outputs and
# the scan input have no delay.
create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports line_in_data*]
set_input_delay -clock clk 1.0 [get_ports line_in_strobe]
