# Set-up shared by every stage

set flow_root [file normalize [file join [file dirname [info script]] ../..]]
cd $flow_root
set design $::env(FLOW_DESIGN)
set build_root [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]]
set design_dir $build_root/$design

source flow/lib/kit.tcl
source flow/lib/scan.tcl
set block_masters {}
source flow/$design/setup.tcl

# Trial netlists and constraints
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
if {[info exists ::env(FLOW_SDC)]} { set sdc_files $::env(FLOW_SDC) }
if {[info exists ::env(FLOW_CORNERS)]} { set corners $::env(FLOW_CORNERS) }
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }

# Steps of the router's own, where the build names a folder of them. They run at global
# level, so they see the stage's settings.
proc flow_hook {point} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set file $::env(FLOW_HOOKS)/$point.tcl
  if {[file exists $file]} { uplevel #0 [list source $file] }
}

proc stage_dir {stage} {
  set dir $::design_dir/$stage
  file mkdir $dir
  return $dir
}

proc macro_lef {master} {
  if {$master in $::block_masters} { return $::build_root/$master/abstract/$master.lef }
  return [kit_macro_lef $master]
}

proc macro_liberty {master corner} {
  if {$master in $::block_masters} { return $::build_root/$master/abstract/${master}_$corner.lib }
  return [kit_macro_liberty $master $corner]
}

proc read_libraries {} {
  global corners
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set files [kit_cell_liberty $corner]
    foreach master [concat $::sram_masters $::block_masters] {
      lappend files [macro_liberty $master $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Port budgets count from the clock's mean arrival once the tree stands, so stages after
# it read the SDC with ::clock_tree_built set and time the clocks as propagated.
proc read_constraints {} {
  if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
  foreach file $::sdc_files { read_sdc $file }
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  kit_wire_rc $::clock_wire_layer
  flow_hook wire_estimates
  set_dont_use $::kit_dont_use
}

# Hold repair. Cells that a level's setting hold_cells names (delay cells) are barred by its
# kit_dont_use from every other step and allowed in hold repair alone.
proc repair_hold {args} {
  if {[info exists ::hold_cells]} { unset_dont_use [get_lib_cells $::hold_cells] }
  set failed [catch { repair_timing -hold {*}$args } message options]
  if {[info exists ::hold_cells]} { set_dont_use [get_lib_cells $::hold_cells] }
  if {$failed} { return -options $options $message }
}

# Slew, load and fanout repair. The functional constraints hold the scan enable by case
# analysis, which leaves its buffer tree with no slew in the timer, while sign-off judges
# slew in the shift mode as well. The repair therefore runs with that case lifted, and the
# value that the level's constraints give is set again afterwards.
proc scan_enable_case {} {
  foreach file $::sdc_files {
    set in [open $file]
    set text [read $in]
    close $in
    if {[regexp -line "^\\s*set_case_analysis\\s+(\\S+)\\s+\\\[get_ports \\{?$::scan_enable_port\\}?\\\]" $text -> value]} { return $value }
  }
  error "no case analysis of $::scan_enable_port in $::sdc_files"
}

proc repair_electrical {args} {
  set value [scan_enable_case]
  unset_case_analysis [get_ports $::scan_enable_port]
  set failed [catch { repair_design {*}$args } message options]
  set_case_analysis $value [get_ports $::scan_enable_port]
  if {$failed} { return -options $options $message }
}

proc open_netlist {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs { read_lef $lef }
  foreach master [concat $::sram_masters $::block_masters] { read_lef [macro_lef $master] }
  read_libraries
  read_verilog $::netlist
  link_design $::design
  read_constraints
}

set clocked_stages {cts route final}

proc open_stage {stage} {
  if {$stage in $::clocked_stages} { set ::clock_tree_built 1 }
  read_libraries
  read_db $::design_dir/$stage/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
  write_verilog $dir/$stage.v
}

# Cells, taps and macros over the core, as sign-off counts it
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

proc cell_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts macro
    }
  }
  return $counts
}

proc report_stage {stage {step ""}} {
  set dir [stage_dir $stage]
  if {$step eq ""} { set step $stage }
  set file $dir/$step.rpt
  set out [open $file w]
  puts $out "stage $step of $::design"
  puts $out [format "utilization %.1f %%" [expr {100 * [core_utilization]}]]
  set counts [cell_counts]
  set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] - ([dict exists $counts macro] ? [dict get $counts macro] : 0)}]
  puts $out "cells $cells"
  foreach vt {R L SL} {
    if {[dict exists $counts $vt]} {
      puts $out [format "  %-3s %6d  %.1f %%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
    }
  }
  close $out
  with_output_to_variable text {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    if {$::clock_tree_built} {
      report_worst_slack -min -digits 3
      report_tns -min -digits 3
    }
    if {[llength $::corners] > 1} {
      foreach corner $::corners {
        puts "setup at $corner"
        report_check_types -max_delay -corner $corner -digits 3
        if {$::clock_tree_built} {
          puts "hold at $corner"
          report_check_types -min_delay -corner $corner -digits 3
        }
      }
    }
    report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout}
    if {$::clock_tree_built} { report_checks -path_delay min -group_path_count 3 -digits 3 }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set out [open $file a]
  puts $out "\ncorners $::corners\n$text"
  close $out
  set in [open $file]
  puts [join [lrange [split [read $in] \n] 0 11] \n]
  close $in
}
