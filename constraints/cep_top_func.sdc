# cep_top, functional mode (capture is timed here too)

# Clocks
# The core and APB clocks are asynchronous to each other.
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Test pins
# Both are 0 in functional operation and during capture, so the scan muxes, the clock gates' test
# enables and the reset bypasses are held off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# SRAM read data
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in its unit of pF, a limit
# that no load meets. Its delay tables run to 64 fF, which is the limit held here instead.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Line ports, west edge
set line_inputs [get_ports {line*_in_* line*_out_req line*_out_frame}]
set line_outputs [get_ports {line*_out_data* line*_out_spe line*_out_j1}]
set_input_delay {*}$core -max 3.5 $line_inputs
set_input_delay {*}$core -min 0.0 $line_inputs
set_output_delay {*}$core -max 3.5 $line_outputs
set_output_delay {*}$core -min 0.0 $line_outputs

# Packet ports, east edge
set packet_inputs [get_ports {pkt_in_tdata* pkt_in_tkeep* pkt_in_tlast pkt_in_tvalid pkt_out_tready}]
set packet_outputs [get_ports {pkt_in_tready pkt_out_tdata* pkt_out_tkeep* pkt_out_tlast pkt_out_tvalid}]
set_input_delay {*}$core -max 4.3 $packet_inputs
set_input_delay {*}$core -min 0.0 $packet_inputs
set_output_delay {*}$core -max 4.3 $packet_outputs
set_output_delay {*}$core -min 0.0 $packet_outputs

# APB, north edge
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 18 shift on clk and chain 19 on pclk.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 3.5 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.5 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 3.5 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 3.5 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous resets
# Each reset is asserted at any time and released through synchronizers in both domains, so the
# pins get a bound and no hold check. The bound covers every path from them; the input delays
# beside it only complete the ports' constraints.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}$core -max 3.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb -max 3.5 [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]

# Clock domain crossings
# The APB handshake crosses by toggles through two-flop synchronizers, with address and data
# held stable, so each crossing gets a bound shorter than one core period and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
