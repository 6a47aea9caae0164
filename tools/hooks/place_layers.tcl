# Layer ranges of long buses: flow setting net_layers holds pairs of a layer range and the
# block pins whose nets take it. The repairs and the router keep to the range, and nets
# behind new repeaters take it over.
if {[info exists ::net_layers]} {
  foreach {layers pins} $::net_layers {
    set found [get_pins -quiet $pins]
    if {![llength $found]} { error "place: no pins $pins for layers $layers" }
    set names [lsort -unique [lmap net [get_nets -of_objects $found] { get_full_name $net }]]
    set_net_routing -layers $layers [get_nets $names]
    puts "place: [llength $names] nets on $layers"
  }
}
