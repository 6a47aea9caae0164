# wcb_top, functional mode (ps, fF)

# Clocks
set core_period 1111
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan shift is off in this mode, so the clock gates pass the functional enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_margins.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Store port, west edge
set store_inputs [get_ports {st_valid st_active* st_data* st_mask* st_addr*}]
set store_outputs [get_ports {st_ready st_idle}]
set_input_delay {*}$core_outside -max 450 $store_inputs
set_input_delay {*}$core_outside -min 0 $store_inputs
set_output_delay {*}$core_outside -max 450 $store_outputs
set_output_delay {*}$core_outside -min 0 $store_outputs

# Read port, east edge
set read_inputs [get_ports {rd_req_valid* rd_req_row*}]
set read_outputs [get_ports {rd_ready rd_rsp_*}]
set_input_delay {*}$core_outside -max 400 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 500 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# Ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, south edge
#
# Idle in this mode, they get 20% of their clock's period outside the top. A core
# chain enters at its partition's west pins and leaves from the top's own segment.
# Chain 8 runs on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.2 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.2 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

source [file join [file dirname [info script]] wcb_top_crossings.sdc]
