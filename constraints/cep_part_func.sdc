# cep_part, functional mode (capture is timed here too)

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# Both are 0 in functional operation and during capture, so the scan muxes, the clock gates' test
# enables and the reset bypass are held off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Line ports, west edge
# The top passes these through buffers only. Its pin budget is 3.5 ns, and its west strip adds
# about 0.3 ns of buffer and wire, so the partition sees 3.8 ns outside.
set line_inputs [get_ports {line_in_* line_out_req line_out_frame}]
set line_outputs [get_ports {line_out_data* line_out_spe line_out_j1}]
set_input_delay {*}$outside -max 3.8 $line_inputs
set_input_delay {*}$outside -min 0.0 $line_inputs
set_output_delay {*}$outside -max 3.8 $line_outputs
set_output_delay {*}$outside -min 0.0 $line_outputs

# Packet, setting and event ports, east edge
# Registered on both sides, with the top's register in the east column beside the partition, so
# each side of the boundary gets 2.5 ns of the period.
set east_inputs [get_ports {ing_valid ing_data* ing_keep* ing_sop ing_eop ing_path* egr_ready cfg_*}]
set east_outputs [get_ports {ing_ready egr_valid egr_data* egr_keep* egr_sop egr_eop egr_path* evt_*}]
set_input_delay {*}$outside -max 2.5 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 2.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Scan ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 3.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Asynchronous reset
# rst_n is asserted at any time and, in this mode, reaches only the clears of the reset
# synchronizer, whose release is timed on clk. The pin gets a bound and no hold check. The input
# delay beside it, the scan ports' budget, only completes the port's constraints.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
