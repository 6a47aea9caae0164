# wcb_top, scan shift mode (ps, fF)

# Both clocks at the shift rate
set core_period 10000
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan enable held on, so every clock gate passes the clock and the flops shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_margins.sdc]

# Tester interface
#
# The tester drives every input 40% into the shift period and samples every output
# 40% ahead of the next edge. Chain 8 and the ring ports are on ring_clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set tester_budget [expr {0.4 * $core_period}]

set core_inputs [get_ports {st_valid st_active* st_data* st_mask* st_addr* rd_req_valid* rd_req_row* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {st_ready st_idle rd_ready rd_rsp_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready scan_in[8]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[8]}]
set_input_delay {*}$ring_outside -max $tester_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $tester_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

source [file join [file dirname [info script]] wcb_top_crossings.sdc]
