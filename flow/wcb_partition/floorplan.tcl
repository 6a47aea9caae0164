# Partition floorplan: SRAM pairs in the north corners, ports on the south edge, test ports west

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Instances of one master, bank 0 first
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# SRAMs
# Bank 0's pair stands in the north-west corner mirrored (MY) and bank 1's in the
# north-east in R0, so that the pin edges of all four face the centre. The check macro
# takes the corner, and the channel east of it serves its pins. Rows are 0.048 um
# multiples so that the M4 pins stay on track.
set data_macros [macros_of fakeram_256x64]
set check_macros [macros_of fakeram7_256x32]
if {[llength $data_macros] != 2 || [llength $check_macros] != 2} {
  error "expected two macros of each SRAM master"
}
set macro_y [snap [expr {$core_ury - [ord::dbu_to_microns [[[lindex $data_macros 0] getMaster] getHeight]]}] 0.048]

foreach bank {0 1} {
  set check [lindex $check_macros $bank]
  set data [lindex $data_macros $bank]
  set check_width [ord::dbu_to_microns [[$check getMaster] getWidth]]
  set data_width [ord::dbu_to_microns [[$data getMaster] getWidth]]
  if {$bank == 0} {
    set check_x $core_llx
    set data_x [snap [expr {$check_x + $check_width + $macro_channel}] $kit_site_width]
    set orientation MY
  } else {
    set check_x [expr {$core_urx - $check_width}]
    set data_x [snap [expr {$check_x - $macro_channel - $data_width}] $kit_site_width]
    set orientation R0
  }
  place_macro -macro_name [$check getName] -location [list $check_x $macro_y] -orientation $orientation -exact
  place_macro -macro_name [$data getName] -location [list $data_x $macro_y] -orientation $orientation -exact
}
foreach inst [concat $data_macros $check_macros] { $inst setPlacementStatus FIRM }

# Ports
# The south edge carries every functional port, ordered as the data flow runs: bank 0's
# read, credit and error ports at the west end, the lane bus in the middle with the
# shared controls at its centre, and bank 1's ports mirrored at the east end.
proc bus {name high low} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc bank_ports {bank} {
  set row_high [expr {8 * $bank + 7}]
  set row_low [expr {8 * $bank}]
  return [concat \
    [bus rs_data [expr {64 * $bank + 63}] [expr {64 * $bank}]] \
    "rs_valid\[$bank\]" "rs_corr\[$bank\]" "rs_uncorr\[$bank\]" \
    [bus evt_syndrome $row_high $row_low] [bus evt_row $row_high $row_low] \
    "evt_valid\[$bank\]" "evt_uncorr\[$bank\]" \
    [bus crd_return [expr {2 * $bank + 1}] [expr {2 * $bank}]] "cfg_inj_arm\[$bank\]" \
    "rq_valid\[$bank\]" [bus rq_row $row_high $row_low] [bus rnd_row $row_high $row_low]]
}

# A lane's word and mask interleaved by byte, then its four selects
proc lane_ports {lane} {
  set ports {}
  for {set byte 0} {$byte < 4} {incr byte} {
    set low [expr {32 * $lane + 8 * $byte}]
    lappend ports {*}[bus rnd_data [expr {$low + 7}] $low] "rnd_mask\[[expr {4 * $lane + $byte}]\]"
  }
  foreach select {0 1 2 3} { lappend ports "rnd_sel\[[expr {32 * $select + $lane}]\]" }
  return $ports
}

set shared_ports [concat clk rst_n rnd_valid cfg_corr_en [bus cfg_drain_threshold 4 0] \
  [bus cfg_inj_pos0 6 0] [bus cfg_inj_pos1 6 0] cfg_inj_double]
set south_ports [bank_ports 0]
for {set lane 0} {$lane < 16} {incr lane} { lappend south_ports {*}[lane_ports $lane] }
lappend south_ports {*}$shared_ports
for {set lane 16} {$lane < 32} {incr lane} { lappend south_ports {*}[lane_ports $lane] }
lappend south_ports {*}[lreverse [bank_ports 1]]

set west_ports [concat scan_en [bus scan_in 3 0] [bus scan_out 3 0]]

set placed [concat $south_ports $west_ports]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {$name ni $placed} { error "port $name has no place in the partition's pin plan" }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} { error "a port is placed twice" }

# Even slots take M3 and odd ones M5, so pins of one layer stand two slots apart.
set count [llength $south_ports]
set pitch [expr {($core_urx - $core_llx) / $count}]
set index 0
foreach port $south_ports {
  set layer [lindex $pin_layers_south [expr {$index % 2}]]
  set x [expr {$core_llx + ($index + 0.5) * $pitch}]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list [expr {$layer eq "M3" ? 0.018 : 0.024}] $pin_depth] -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d south pins at %.3f um" $count $pitch]

# Test ports on the west edge below the SRAMs, each scan-in beside its scan-out
set test_order [list scan_en]
foreach chain {0 1 2 3} { lappend test_order "scan_in\[$chain\]" "scan_out\[$chain\]" }
set y [expr {$core_lly + ($macro_y - $core_lly) / 2 - 2.0}]
foreach port $test_order {
  place_pin -pin_name $port -layer [lindex $pin_layers_west 0] -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  set y [expr {$y + 0.48}]
}
