# cep_part, scan shift mode

# Scan clock
# The tester shifts at 25 MHz on the core clock pin.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# Both are 1 while shifting: the scan muxes take the chains, the clock gates stay open and
# test_mode drives every flip-flop reset from rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# SRAM read data
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in its unit of pF, a limit
# that no load meets. Its delay tables run to 64 fF, which is the limit held here instead.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# Port budgets, counted from the mean clock arrival at the registers
# The tester drives every input and strobes every output 10 ns from the scan clock. rst_n is
# timed like the others, because the reset bypass puts it on every flip-flop's reset pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
