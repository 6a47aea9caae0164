# Far round-bus segments on upper layers (design review DR-15): flow setting far_bus_layers
# holds a layer range, the block pins whose buses it serves and the x (um) west and east of
# which a net counts as far. Every net of those buses, from the block pins back through the
# repeaters, whose pins all lie west of the first x or east of the second takes the range.
# The router and the repairs keep to it; nets behind new repeaters take it over.
if {[info exists ::far_bus_layers]} {
  lassign $::far_bus_layers layers patterns west east
  set west [ord::microns_to_dbu $west]
  set east [ord::microns_to_dbu $east]
  set found [get_pins -quiet $patterns]
  if {![llength $found]} { error "route: no pins $patterns for layers $layers" }
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $found {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
        }
      }
      set net $next
    }
  }
  set far {}
  dict for {name net} $nets {
    set low inf
    set high -inf
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
    if {$high <= $west || $low >= $east} { lappend far $name }
  }
  if {[llength $far]} { set_net_routing -layers $layers [get_nets $far] }
  puts "route: [llength $far] of [dict size $nets] bus nets lie far out and take $layers"
}
