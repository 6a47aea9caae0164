# Kit-update ECO on a level's frozen routed database: banned cells replaced, timing repaired on the new wire values

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set corners $repair_corners
set source_stage [expr {[info exists ::env(KIT_ECO_SOURCE)] ? $::env(KIT_ECO_SOURCE) : "final"}]

# frozen input
set sums_file signoff/frozen/$design.md5
if {![file exists $sums_file]} { error "kit_eco: no frozen checksums $sums_file" }
set in [open $sums_file]
set sums [split [string trim [read $in]] \n]
close $in
set checked {}
foreach line $sums {
  if {![regexp {^([0-9a-f]{32}) [ *](\S+)$} $line -> sum path]} { error "kit_eco: not a checksum line in $sums_file: $line" }
  set file $design_dir/$path
  if {![file exists $file]} { error "kit_eco: $file is missing" }
  set actual [lindex [exec md5sum $file] 0]
  if {$actual ne $sum} { error "kit_eco: $file is not the frozen one (md5 $actual, frozen $sum)" }
  lappend checked $path
}
foreach path [list $source_stage/$source_stage.def $source_stage/$source_stage.v] {
  if {$path ni $checked} { error "kit_eco: $sums_file has no checksum of $path" }
}
puts "kit_eco: [join $checked {, }] match $sums_file"
set dir [stage_dir kit_eco]

# The top times its partitions by their views on the updated kit.
proc macro_lef {master} {
  if {$master in $::block_masters} { return $::build_root/$master/kit_abstract/$master.lef }
  return [kit_macro_lef $master]
}
proc macro_liberty {master corner} {
  if {$master in $::block_masters} { return $::build_root/$master/kit_abstract/${master}_$corner.lib }
  return [kit_macro_liberty $master $corner]
}

# banned cells
set banned_cells {}
foreach function {XOR2xp5 XNOR2xp5 MAJIxp5} {
  foreach vt $kit_vts { lappend banned_cells ${function}_ASAP7_75t_$vt }
}
lappend kit_dont_use {*}$banned_cells

lappend clocked_stages $source_stage
open_stage $source_stage
set block [ord::get_db_block]
set db [ord::get_db]

# The database holds the partition's master from the installed kit's flow, and the
# updated views must have its outline and pins, or the top needs placing anew.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach master $block_masters {
  set in [open [macro_lef $master]]
  set text [read $in]
  close $in
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} { error "kit_eco: no SIZE in [macro_lef $master]" }
  set lef_pins [lsort [lmap {line pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] { set pin }]]
  set block_master [$db findMaster $master]
  set db_pins [lsort [lmap term [$block_master getMTerms] { $term getName }]]
  if {round($width * $dbu) != [$block_master getWidth] || round($height * $dbu) != [$block_master getHeight]} {
    error "kit_eco: [macro_lef $master] is $width x $height, the placed $master is not"
  }
  if {$lef_pins ne $db_pins} { error "kit_eco: the pins of [macro_lef $master] differ from the placed $master" }
}

# count of banned cells before any change
set counts [dict create]
foreach cell $banned_cells { dict set counts $cell 0 }
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $banned_cells} { dict incr counts $name }
}
set out [open $dir/banned.rpt w]
puts $out "banned cells in $design/$source_stage before the kit ECO"
foreach cell $banned_cells { puts $out [format "%-22s %6d" $cell [dict get $counts $cell]] }
puts $out [format "%-22s %6d" total [tcl::mathop::+ {*}[dict values $counts]]]
close $out

# The banned cells have no Liberty in the updated kit, so this report leaves the paths
# through them untimed.
extract_parasitics -ext_model_file $kit_extraction_rules -for_timing
report_stage kit_eco before

# Each banned cell becomes the smallest allowed cell of its function at its own Vt. In
# this kit XOR2x2 and XNOR2x2 are narrower than the x1 cells.
proc smallest_cell {pattern} {
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $pattern $name] || $name in $::banned_cells} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      set area [expr {[$master getWidth] * double([$master getHeight])}]
      if {$best eq "" || $area < $best_area || ($area == $best_area && $name < [$best getName])} {
        set best $master
        set best_area $area
      }
    }
  }
  if {$best eq ""} { error "kit_eco: no allowed cell matches $pattern" }
  return $best
}

# MAJIxp5 has no allowed twin of the same pins. AOI222xp33 with A1 = A, A2 = B, B1 = B,
# B2 = C, C1 = A and C2 = C gives !(AB + BC + AC), the inverted majority, in one cell,
# so no net is added; each input then drives two gate pins of the cell.
set majority_pins {A1 A A2 B B1 B B2 C C1 A C2 C Y Y}

remove_fillers
global_route -start_incremental
set old_places [cell_places]
set old_pins [net_pins]

set out [open $dir/replaced.rpt w]
puts $out "instance banned_cell replacement"
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned_cells} continue
  regexp {^(XOR2|XNOR2|MAJI)xp5_ASAP7_75t_(R|L|SL)$} $name -> function vt
  if {$function eq "MAJI"} {
    set new [smallest_cell "^AOI222xp\[0-9\]+_ASAP7_75t_$vt\$"]
    set inst_name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set region [$inst getRegion]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set cell [odb::dbInst_create $block $new $inst_name]
    foreach {pin old_pin} $majority_pins {
      if {[dict exists $nets $old_pin]} { [$cell findITerm $pin] connect [dict get $nets $old_pin] }
    }
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$region ne "NULL"} { $region addInst $cell }
  } else {
    set new [smallest_cell "^${function}x\[0-9p\]+_ASAP7_75t_$vt\$"]
    set inst_name [$inst getName]
    if {![$inst swapMaster $new]} { error "kit_eco: $inst_name does not take [$new getName]" }
  }
  puts $out "$inst_name $name [$new getName]"
}
close $out

route_changes swap $old_places $old_pins
extract_parasitics -ext_model_file $kit_extraction_rules -for_timing
report_stage kit_eco swapped

# Repair keeps the logic, the clock tree and the cells that it does not change where they
# are. The router's own options for that come from its hook.
set margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
if {[info exists opt_config]} { set_opt_config {*}$opt_config }
global_route -start_incremental
set old_places [cell_places]
set old_pins [net_pins]
set eco_setup_options {-skip_pin_swap -skip_gate_cloning -skip_last_gasp}
set eco_hold_options {-skip_pin_swap -skip_gate_cloning -skip_last_gasp}
flow_hook eco_repair
# A level that sets eco_slew_margin (percent) mends slew here first, because the updated
# kit's 10% more M2 to M4 capacitance can take edges that met the limit past it.
if {[info exists eco_slew_margin]} {
  repair_electrical -slew_margin $eco_slew_margin
}
repair_timing -setup -setup_margin $margin {*}$eco_setup_options
if {[info exists eco_input_hold]} { input_hold_budget {*}$eco_input_hold }
repair_hold -hold_margin $hold_margin {*}$eco_hold_options
if {[info exists eco_input_hold]} { input_hold_budget [lindex $eco_input_hold 0] 0 }
route_changes repair $old_places $old_pins
mend_detours kit_eco mend $margin $eco_setup_options

# fill
filler_placement [concat $kit_decap_cells $kit_fill_cells]
global_connect
check_placement -verbose

# The files are written before extraction, which drops the router's patches.
save_stage kit_eco

# checks
detailed_route -check_only -output_drc $dir/drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

extract_parasitics -ext_model_file $kit_extraction_rules -for_timing
write_spef $dir/kit_eco.spef
report_stage kit_eco
