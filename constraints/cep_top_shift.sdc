# cep_top, scan shift mode

# Scan clocks
# The tester shifts at 25 MHz on both clock pins. The two stay asynchronous, as no chain mixes them.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Test pins
# Both are 1 while shifting: the scan muxes take the chains, the clock gates stay open and
# test_mode drives every flip-flop reset from its reset pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The tester drives every input and strobes every output 10 ns from the scan clock of its
# domain. The resets are timed like the others, because the bypass puts them on the reset pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* presetn scan_in[19]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[19]}]
set core_inputs [get_ports {line*_in_* line*_out_req line*_out_frame pkt_in_tdata* pkt_in_tkeep* pkt_in_tlast
  pkt_in_tvalid pkt_out_tready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {line*_out_data* line*_out_spe line*_out_j1 pkt_in_tready pkt_out_tdata*
  pkt_out_tkeep* pkt_out_tlast pkt_out_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Clock domain crossings
# The functional crossings between the domains stay in the netlist while shifting and keep the
# bound they have in functional mode, with no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
