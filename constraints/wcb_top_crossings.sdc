# Resets and clock-domain crossings of wcb_top, shared by both modes (ps)
#
# The mode's file sets core_period and ring_period first. Names are leaf cells and
# pins of the flat netlist.

# Time the path from a reset port through a synchronizer's clear to its ready
# output, which the timer skips by default
set sta_preset_clear_arcs_enabled 1

# Reset ports
#
# rst_n and ring_rst_n assert asynchronously into the reset synchronizers, whose
# outputs also clear the ready ports. Each port is bounded to one period of its
# domain: the synchronizer flops clear within the cycle, and because a bound to an
# output port counts its output delay, the ready falls before the neighbour's
# next edge when the reset falls just after an edge. Release is synchronized, so
# removal and hold are not timed.
#
# The synchronizers' outputs thus fall at any time in a cycle. They reach only the
# ready ports and the first plain flop after each synchronizer, which takes the fall
# at its D with no logic between. That flop acts as a synchronizer stage for the
# assertion: it can take the fall one edge late or go metastable, and it has a whole
# cycle to settle before the second flop, the partitions' reset register and the ring
# node's stop read it. The same bound covers this path, and make reset-fanout holds
# the netlist to having no other register behind the outputs.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring_clk to clk
#
# Configuration fields, the injection arm and the request toggle enter clk through
# two-flop synchronizers. The request's write, address and set fields are held
# by the ring node from the toggle until the answer, and are read in clk only
# once the toggle has passed its synchronizer. One core period bounds both, so
# the held fields arrive ahead of the toggle. Metastability rather than timing
# governs these paths, so hold is not timed.
set ring_to_core_syncs [get_pins {u_config_sync.u_sync_*.stage1*/D u_ring_bridge.u_sync_*.stage1*/D}]
set ring_request_fields [get_cells {u_ring_node.req_write* u_ring_node.req_addr* u_ring_node.req_set*}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $ring_to_core_syncs
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_syncs
set_max_delay -ignore_clock_latency $core_period -from $ring_request_fields -to [get_clocks clk]
set_false_path -hold -from $ring_request_fields -to [get_clocks clk]

# clk to ring_clk
#
# The request's acknowledge toggle and the arm's acknowledge enter ring_clk through
# two-flop synchronizers, and the answer register holds its value from the toggle
# until the next request. One core period bounds both, and hold is not timed, as
# above.
set core_to_ring_syncs [get_pins {u_ring_node.u_sync_*.stage1*/D}]
set core_answer [get_cells {u_ring_bridge.core_data*}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $core_to_ring_syncs
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_syncs
set_max_delay -ignore_clock_latency $core_period -from $core_answer -to [get_clocks ring_clk]
set_false_path -hold -from $core_answer -to [get_clocks ring_clk]
