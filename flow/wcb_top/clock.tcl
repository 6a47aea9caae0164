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

# Clock gates over a wide area
# The error log's gate clocks 256 registers spread over the die's whole width (x = 42 to
# 571 um after placement). The tree builder gives the gate one subtree, which runs
# back across the spine below it, and sign-off read those registers up to 14 ps after
# every other register of clk. A gate whose registers span more than clock_gate_span um
# along either side is split: its registers are sorted along the longer side and cut
# into groups of equal count, one for each clock_gate_span of that side, and each group
# after the first gets a copy of the gate on the same clock, enable and test enable.
# Each gate is placed at its group's centre, so that the tree feeds each one locally.
proc split_wide_clock_gates {span} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [inst_centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap s $sinks { lindex $s 1 }]
    set ys [lmap s $sinks { lindex $s 2 }]
    set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set long [expr {max($width, $height)}]
    if {$long <= $span} continue
    set axis [expr {$width >= $height ? 1 : 2}]
    set count [expr {int(ceil($long / $span))}]
    set sorted [lsort -integer -index $axis $sinks]
    set per [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set group 0} {$group < $count} {incr group} {
      set members [lrange $sorted [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
      if {![llength $members]} continue
      set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]]] / [llength $members])}]
      set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]]] / [llength $members])}]
      set regions [lsort -unique [lmap m $members { [[lindex $m 0] getInst] getRegion }]]
      if {$group == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_split$group"]
        set gated [odb::dbNet_create $block "[$net getName]_split$group"]
        $gated setSigType CLOCK
        foreach term [$inst getITerms] {
          set name [[$term getMTerm] getName]
          if {[$term isOutputSignal]} {
            [$gate findITerm $name] connect $gated
          } elseif {[$term getNet] ne "NULL"} {
            [$gate findITerm $name] connect [$term getNet]
          }
        }
        foreach m $members { [lindex $m 0] connect $gated }
      }
      if {[llength $regions] == 1 && [lindex $regions 0] ne "NULL" && [$gate getRegion] eq "NULL"} {
        [lindex $regions 0] addInst $gate
      }
      $gate setLocation [expr {$cx - [$master getWidth] / 2}] $cy
      $gate setPlacementStatus PLACED
      puts [format "cts: %s takes %d registers at (%.1f, %.1f) um" [$gate getName] [llength $members] \
        [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    }
    puts [format "cts: %s split in %d, its registers spanning %.1f um" [$inst getName] $count $long]
    incr split
  }
  if {$split} { detailed_placement }
  return $split
}
split_wide_clock_gates $clock_gate_span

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
