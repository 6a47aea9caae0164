# Floorplan stage: die from the netlist's area, macros and pins, taps, power grid, scan flops

source [file join [file dirname [info script]] common.tcl]
open_netlist
set block [ord::get_db_block]

if {[info exists core_utilization]} {
  # outline from cells and macros at the starting utilization, core inside its margins
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

  # The die height is a whole number of rows and the width follows from the aspect, so
  # the outline keeps its ratio exactly. The core then comes out a little wider than the
  # outline's ratio, because the same margin is taken off all four sides.
  set die_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set die_rows [expr {int(round(sqrt($die_area / $core_aspect) / $kit_row_height))}]
  set die_height [expr {$die_rows * $kit_row_height}]
  set die_width [expr {$die_height * $core_aspect}]
  set rows [expr {int(floor(($die_height - 2 * $core_margin) / $kit_row_height + 1e-6))}]
  set sites [expr {int(floor(($die_width - 2 * $core_margin) / $kit_site_width + 1e-6))}]
} else {
  # die from a row of hardened blocks above the spine and one below it
  set master [[ord::get_db] findMaster [lindex $block_masters 0]]
  set block_width [ord::dbu_to_microns [$master getWidth]]
  set die_width [expr {$blocks_per_row * $block_width + ($blocks_per_row - 1) * $block_channel + 2 * $block_edge}]
  set sites [expr {int(round(($die_width - 2 * $core_margin) / $kit_site_width))}]
  set rows [expr {int(round(($die_width / $core_aspect - 2 * $core_margin) / $kit_row_height))}]
  set die_width [expr {$sites * $kit_site_width + 2 * $core_margin}]
  set die_height [expr {$rows * $kit_row_height + 2 * $core_margin}]
}
set core_width [expr {$sites * $kit_site_width}]
set core_height [expr {$rows * $kit_row_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

set m $core_margin
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
kit_make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros, pins and blockages of the block
source flow/$design/floorplan.tcl

# taps
proc tap_row_pieces {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::kit_tap_cell} { lappend taps [$inst getBBox] }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach tap $taps {
      if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} { set found 1; break }
    }
    if {$found} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::kit_tap_cell] "TAP_piece_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
  puts "floorplan: $added taps added in row pieces that had none"
}

tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
tap_row_pieces

source flow/lib/power_grid.tcl

scan_swap_flops

save_stage floorplan
report_stage floorplan
