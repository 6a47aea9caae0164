# wcb_partition, scan shift mode (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# Scan enable held on, so every clock gate passes the clock and the flops shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_margins.sdc]

# Tester interface
#
# In shift the tester drives every input 40% into the period and samples every
# output 40% ahead of the next edge, through the top's spine as in func. The earliest
# change at an input is the top register's, as in func (35 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_inputs [get_ports {rst_n rnd_* rq_* cfg_* scan_in*}]
set tester_outputs [get_ports {crd_return* rs_* evt_* scan_out*}]
set_input_delay {*}$outside -max 4000 $tester_inputs
set_input_delay {*}$outside -min 35 $tester_inputs
set_output_delay {*}$outside -max 4000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
