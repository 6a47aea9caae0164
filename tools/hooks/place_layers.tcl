# Layer ranges of long buses: flow setting net_layers holds pairs of a layer range and the
# block pins or ports whose nets take it. The repairs and the router keep to the range, and nets
# behind new repeaters take it over.
if {[info exists ::net_layers]} {
  foreach {layers pins} $::net_layers {
    set found [get_pins -quiet $pins]
    set ports [get_ports -quiet $pins]
    if {![llength $found] && ![llength $ports]} { error "place: no pins or ports $pins for layers $layers" }
    set nets {}
    if {[llength $found]} { lappend nets {*}[get_nets -of_objects $found] }
    if {[llength $ports]} { lappend nets {*}[get_nets -of_objects $ports] }
    set names [lsort -unique [lmap net $nets { get_full_name $net }]]
    set_net_routing -layers $layers [get_nets $names]
    puts "place: [llength $names] nets on $layers"
  }
}
# Crosstalk cures: unless told otherwise, the repairs buffer every net into or over a
# hardened block for sharper edges, which no sign-off check or limit asks for. Flow setting
# repair_crosstalk 0 turns these cures off; the setting is kept in the database, so every
# later stage and repair keeps it.
if {[info exists ::repair_crosstalk] && !$::repair_crosstalk} {
  set_signoff_parts -noise_cures 0
  puts "place: no crosstalk cures"
}
# Port buffers: with the crosstalk cures off, the repair on global routes took 2,545 port
# buffers out again as buffers that do not pay, and the ECO edits stage had to put each
# back at its pin. Flow setting port_buffers_stay 1 keeps every port's buffer.
if {[info exists ::port_buffers_stay] && $::port_buffers_stay} {
  set_opt_config -keep_port_buffers 1
  puts "place: port buffers stay"
}
