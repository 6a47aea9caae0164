# Clock tree stage: tree, SRAM clock pins on the register tree, timing repair at two corners

source [file join [file dirname [info script]] common.tcl]
set corners $repair_corners
open_stage place
set dir [stage_dir cts]

# Clock pins of macros, with the nets they were on
proc macro_clock_pins {masters pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName] has no $pin net" }
    lappend found [list $iterm [[$iterm getNet] getName]]
  }
  return $found
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Nets of the tree below a root net that clock registers in the root's polarity. The walk
# goes through the tree's buffers and inverters only, never through a clock gate.
proc register_leaf_nets {root} {
  set leaves {}
  set todo [list [list $root 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[is_register $inst]} {
        incr registers
      } elseif {[regexp $::kit_clock_buffer_pattern $name] || [regexp $::kit_clock_inverter_pattern $name]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set flip [regexp $::kit_clock_inverter_pattern $name]
            lappend todo [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    if {$registers && !$inverted} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Each pin gets a buffer of its own beside it, fed by the net that feeds the nearest leaf
# buffer, so that it sees about the latency of the registers. An SRAM clock pin loads as
# much as forty flops and would slow a shared leaf by tens of ps.
proc hang_on_register_tree {pins master} {
  set block [ord::get_db_block]
  set count 0
  foreach entry $pins {
    lassign $entry iterm root_name
    set leaves [register_leaf_nets [$block findNet $root_name]]
    if {![llength $leaves]} { error "clock $root_name has no register leaves" }
    set pin_box [$iterm getBBox]
    set at [list [$pin_box xMin] [$pin_box yMin]]
    set best ""
    set best_cost inf
    foreach net $leaves {
      set cost [distance $at [net_driver_point $net]]
      if {$cost < $best_cost} { set best $net; set best_cost $cost }
    }
    set feed ""
    foreach driver [$best getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set feed [$input getNet] }
      }
    }
    if {$feed eq ""} { set feed $best }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $feed }
      if {[$term isOutputSignal]} { $term connect $net }
    }
    $iterm connect $net

    # just off the macro edge that carries the pin
    set macro_box [[$iterm getInst] getBBox]
    set gap [ord::microns_to_dbu 1.0]
    if {abs([$pin_box xMin] - [$macro_box xMin]) < abs([$pin_box xMax] - [$macro_box xMax])} {
      set x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on %s, fed from %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$buffer getName] [$feed getName]]
    incr count
  }
  detailed_placement
}

# tree
estimate_parasitics -placement
source flow/$design/clock.tcl

# The SDC is read again so that port budgets count from the clocks' mean arrival.
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
with_output_to_variable tree_report {
  report_clock_skew -digits 3
  report_clock_latency -digits 3
}
set out [open $dir/clock_tree.rpt w]
puts $out $tree_report
close $out

# repair, setup first
repair_electrical
repair_timing -setup -setup_margin $setup_margin
# A level may leave hold to the routing stage (cts_hold_repair 0), whose global routes carry
# the clock tree's real layers, rather than pad on the tree's estimated arrivals here.
if {![info exists cts_hold_repair] || $cts_hold_repair} { repair_hold -hold_margin $hold_margin }
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
