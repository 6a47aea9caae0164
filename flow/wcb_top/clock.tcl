# Top clock trees: clk from a root at the spine centre, balanced against the partitions

# Root buffer at the spine centre
# The clk port sits on the north edge over the centre channel. Every sink of clk is moved
# behind one buffer placed in the middle of the spine, so that the tree fans out from
# there and only the trunk runs down the channel.
set block [ord::get_db_block]
set north_low inf
set south_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_low [expr {min($north_low, [$box yMin])}]
  } else {
    set south_high [expr {max($south_high, [$box yMax])}]
  }
}
set root_master [[ord::get_db] findMaster $cts_root_buffer]
set site [ord::microns_to_dbu $kit_site_width]
set centre_x [expr {[[$block getDieArea] xMax] / 2 / $site * $site}]
set centre_y [expr {($north_low + $south_high) / 2}]
set root_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set root_row $row
  }
}
if {$root_row eq ""} { error "no row at the spine centre" }

set port_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block $root_master clkroot_spine]
set root_net [odb::dbNet_create $block clknet_spine]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] { $iterm connect $root_net }
foreach term [$root getITerms] {
  if {[$term isInputSignal]} { $term connect $port_net }
  if {[$term isOutputSignal]} { $term connect $root_net }
}
set row_x [[$root_row getBBox] xMin]
$root setOrient [$root_row getOrient]
$root setLocation [expr {$row_x + ($centre_x - $row_x) / $site * $site}] [[$root_row getBBox] yMin]
$root setPlacementStatus FIRM
set_dont_touch [get_cells clkroot_spine]

# trees
# The tree builder takes each partition's clk pin as a sink whose insertion delay is the
# clock tree path of its timing view, so the top's registers come out at the partitions'
# latency.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

foreach net [list $port_net $root_net [[$block findBTerm ring_clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_centre [$iterm getInst]] x y
    puts [format "cts: %s feeds %s at (%.1f, %.1f) um" [$net getName] [[$iterm getInst] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
