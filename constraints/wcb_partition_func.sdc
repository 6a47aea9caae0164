# wcb_partition, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# Scan shift is off in this mode, so the clock gates pass the functional enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_margins.sdc]

# Spine interface
#
# Every input comes from a top register at the spine centre and every output goes
# to one, over the spine wire alone. The top's share of an input is the register's
# clock-to-output (70 ps, DFFHQNx2 LVT at SS) plus the longest spine wire (about
# 390 um from the spine centre to the far end of u_part0's port edge, buffered every
# 60 um at 95 ps per 100 um at SS, 370 ps), 440 ps, or 460 ps with the late derate.
# Its share of an output is that wire plus the capture register's setup (15 ps),
# 400 ps with the derate. The partition keeps the rest of the 1111 ps: 651 ps from
# its input pins and 711 ps to its output pins, uncertainty included.
#
# The earliest an input can change is the fastest clock-to-output of the top's driving
# flop (SDFHx1 RVT, 33.3 ps at FF with a 5 ps clock slew and the least load) plus the
# shortest connection in the top's layout, one INVxp33 (6.0 ps at FF, least slew and
# load) and about 4 um of wire, which is not counted. With the early derate that is
# 37 ps, taken down to 35 ps. A minimum of 0 put a hold buffer behind nearly every input.
# The outputs keep 0, since the top's capture registers need no more than the spine wire
# gives them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n rnd_* rq_* cfg_* scan_in*}]
set spine_outputs [get_ports {crd_return* rs_* evt_*}]
set_input_delay {*}$outside -max 460 $spine_inputs
set_input_delay {*}$outside -min 35 $spine_inputs
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Test interface
#
# In this mode the scan enable deselects every scan input. A chain's last flop drives
# scan_out into the partition's next chain or, for the last one, into the top's own
# segment of the chain, which starts beside the pin. The budget of 780 ps outside
# leaves the partition 331 ps, enough for a chain that ends next to its test pins.
set_output_delay {*}$outside -max 780 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
