# Top floorplan: partitions in two rows facing the spine, ports by interface on the four edges

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

proc bus {name high low} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Partitions
# u_part0 to u_part3 stand west to east above the spine in R0 and u_part4 to u_part7
# below it in MX, so that every port edge faces the spine. Steps of 1.728 um keep the
# blocks' south pins on the top's M3, M5 and M7 tracks. The test pins are M4 stubs on
# the west edge, on the partition's own M4 tracks. A copy in R0 keeps them on the top's
# tracks with its origin on the track pitch, and a mirrored one needs its origin moved by
# twice the track offset, otherwise the router finds no access to them.
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} { lappend parts [list [$inst getName] $inst] }
}
set parts [lmap entry [lsort -dictionary -index 0 $parts] { lindex $entry 1 }]
if {[llength $parts] != 2 * $blocks_per_row} { error "expected [expr {2 * $blocks_per_row}] partitions" }
set part_width [ord::dbu_to_microns [[[lindex $parts 0] getMaster] getWidth]]
set part_height [ord::dbu_to_microns [[[lindex $parts 0] getMaster] getHeight]]
lassign $block_side_track pitch offset
set south_y [expr {ceil(($block_edge + $part_height - 2 * $offset) / $pitch - 1e-6) * $pitch - $part_height + 2 * $offset}]

# The top's M8 straps run straight above the partitions' M6 supply straps of the same
# rail, in one pattern over both rows, so that a partition's current rises through stacked
# vias. The upper row is therefore set down from the edge to where its VDD straps fall
# within a quarter track of the mirrored lower row's.
set vdd_straps {}
foreach mterm [[[lindex $parts 0] getMaster] getMTerms] {
  if {[$mterm getName] ne "VDD"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $block_supply_layer} continue
      lappend vdd_straps [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
    }
  }
}
set vdd_straps [lsort -real $vdd_straps]
set block_strap_pitch [expr {[lindex $vdd_straps 1] - [lindex $vdd_straps 0]}]
proc strap_phase {y} { expr {$y - floor($y / $::block_strap_pitch) * $::block_strap_pitch} }
set block_strap_phase [strap_phase [expr {$south_y + $part_height - [lindex $vdd_straps end]}]]
set north_y [snap [expr {$die_height - $block_edge - $part_height}] $pitch]
for {set step 0} {$step <= $block_strap_pitch / $pitch} {incr step} {
  set miss [expr {abs([strap_phase [expr {$north_y + [lindex $vdd_straps 0] - $block_strap_phase + $block_strap_pitch / 2}]] - $block_strap_pitch / 2)}]
  if {$miss <= $pitch / 2 + 1e-6} break
  set north_y [expr {$north_y - $pitch}]
}
if {$miss > $pitch / 2 + 1e-6} { error "no place for the upper row with its straps on the lower row's" }
puts [format "floorplan: VDD straps of both rows at %.3f um modulo %.2f um, upper row %.3f um off" \
  $block_strap_phase $block_strap_pitch $miss]

# Columns stand on one pitch, centred in the die, so that every partition sees the same
# M9 pattern, with a VDD strap over its centre column.
set column_pitch [snap [expr {$part_width + $block_channel}] 1.728]
set column_x [snap [expr {($die_width - ($blocks_per_row - 1) * $column_pitch - $part_width) / 2}] 1.728]
set block_centre_phase [expr {$column_x + $part_width / 2}]
puts [format "floorplan: columns at %.3f um and every %.3f um, channels %.3f um" \
  $column_x $column_pitch [expr {$column_pitch - $part_width}]]
set index 0
foreach part $parts {
  set column [expr {$index % $blocks_per_row}]
  set x [expr {$column_x + $column * $column_pitch}]
  if {$index < $blocks_per_row} {
    place_macro -macro_name [$part getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$part getName] -location [list $x $south_y] -orientation MX -exact
  }
  $part setPlacementStatus FIRM
  incr index
}
set spine_low [expr {$south_y + $part_height}]
set spine_high $north_y
puts [format "floorplan: spine from %.2f to %.2f um" $spine_low $spine_high]

# Ports
# Pins alternate between the two layers of their edge, so that pins of one layer stand
# two slots apart.
proc place_edge {ports edge low high layers} {
  global die_width die_height pin_depth
  set pitch [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [expr {$low + ($index + 0.5) * $pitch}]
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $edge {
      west  { set at [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      east  { set at [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      south { set at [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
      north { set at [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $at -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge at %.3f um" [llength $ports] $edge $pitch]
}

# Store port on the west edge, lane by lane from south to north, beside the spine
set store_ports {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} { lappend store_ports st_valid st_ready st_idle }
  lappend store_ports "st_active\[$lane\]"
  lappend store_ports {*}[bus st_addr [expr {13 * $lane + 12}] [expr {13 * $lane}]]
  for {set byte 0} {$byte < 4} {incr byte} {
    set low [expr {32 * $lane + 8 * $byte}]
    lappend store_ports {*}[bus st_data [expr {$low + 7}] $low] "st_mask\[[expr {4 * $lane + $byte}]\]"
  }
}
place_edge $store_ports west $spine_low $spine_high $pin_layers_side

# Read port on the east edge: banks 8 to 15 (the south partitions) in the lower half
set read_ports {}
foreach bank {15 14 13 12 11 10 9 8 ready 0 1 2 3 4 5 6 7} {
  if {$bank eq "ready"} { lappend read_ports rd_ready; continue }
  lappend read_ports "rd_req_valid\[$bank\]" {*}[bus rd_req_row [expr {8 * $bank + 7}] [expr {8 * $bank}]]
  lappend read_ports "rd_rsp_valid\[$bank\]" "rd_rsp_corr\[$bank\]" "rd_rsp_uncorr\[$bank\]"
  lappend read_ports {*}[bus rd_rsp_data [expr {64 * $bank + 63}] [expr {64 * $bank}]]
}
place_edge $read_ports east $spine_low $spine_high $pin_layers_side

# Ring, clock and reset on the north edge around the centre channel, where the ring node sits
set centre [expr {$die_width / 2}]
set ring_ports [concat ring_clk ring_rst_n ring_in_valid ring_in_ready [bus ring_in_data 47 0] \
  clk rst_n ring_out_valid ring_out_ready [bus ring_out_data 47 0]]
place_edge $ring_ports north [expr {$centre - 12}] [expr {$centre + 12}] $pin_layers_end

# Test ports on the south edge around the centre channel
set test_ports [concat scan_en [bus scan_in 8 0] [bus scan_out 8 0]]
place_edge $test_ports south [expr {$centre - 6}] [expr {$centre + 6}] $pin_layers_end

set placed [concat $store_ports $read_ports $ring_ports $test_ports]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] ni $placed} { error "port [$port getName] has no place in the top's pin plan" }
}

# Regions
# Only plain register banks are held, because a region keeps every other cell out, and
# logic whose registers were held would be left outside its walls. The store port's
# entries take a band near the west edge, the round register a band across the spine
# centre and the east response register a band near the east edge. The intake, the
# picker's logic and the ring node find their places by wire length. A strip along each
# edge is left to the port buffers, and the centre and east bands stop short of the
# partitions, whose pin rows need the vertical tracks there. The taps skip the bands,
# which stay narrow enough for the taps on either side to reach.
proc fence_cells {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} { error "region $name holds no cells" }
  puts [format "floorplan: region %s (%.1f %.1f %.1f %.1f) holds %d cells" $name {*}$box $count]
}

set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_urx [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set store_west [expr {$core_llx + $port_buffer_strip}]
fence_cells store [list $store_west $spine_low [expr {$store_west + $store_band}] $spine_high] {
  u_store_port.g_entry*
}
fence_cells round [list [expr {$centre - $round_band / 2}] [expr {$spine_low + $band_inset}] \
  [expr {$centre + $round_band / 2}] [expr {$spine_high - $band_inset}]] {
  u_picker.g_part* u_picker.g_data*
}
set read_east [expr {$core_urx - $port_buffer_strip}]
fence_cells read_out [list [expr {$read_east - $read_band}] [expr {$spine_low + $band_inset}] \
  $read_east [expr {$spine_high - $band_inset}]] {
  u_read_port.g_part*.out_slice* u_read_port.g_part*.u_out_gate* u_read_port.rd_rsp_*
}

# Pin edges
# Each partition's pins stand in one row along its edge that faces the spine, about ten to
# the micron on M3 and M5. The top's wires into them take the horizontal tracks just
# inside the spine, so that nets of cells placed there were routed round with detours of
# three times their length, and their edges broke the slew limit. The rows within
# pin_edge_keepout um of those edges are taken out before the taps go in, so that no cell,
# repair buffers included, stands there.
if {[info exists pin_edge_keepout]} {
  set depth [ord::microns_to_dbu $pin_edge_keepout]
  set strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend strips [list [expr {[$box yMin] - $depth}] [$box yMin]]
    } else {
      lappend strips [list [$box yMax] [expr {[$box yMax] + $depth}]]
    }
  }
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach strip [lsort -unique $strips] {
      lassign $strip y1 y2
      if {[$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbRow_destroy $row
        incr removed
        break
      }
    }
  }
  puts "floorplan: $removed rows taken out within $pin_edge_keepout um of the partitions' pin edges"
}
