# Worst path of each group of the top at one layout stage (PATHS_STAGE: place, cts, route
# or final; PATHS_CORNER to pick one), with FLOW_DESIGN=wcb_top and the partitions by
# their timing views

source [file join [file dirname [info script]] ../flow/lib/common.tcl]
set stage $::env(PATHS_STAGE)
if {[info exists ::env(PATHS_CORNER)]} { set corners $::env(PATHS_CORNER) }
open_stage $stage
switch $stage {
  place - cts { estimate_parasitics -placement }
  route { estimate_parasitics -global_routing }
  final { extract_parasitics -ext_model_file $kit_extraction_rules -for_timing }
}

set groups {
  "picker loop"              {-from u_picker.pend* -to u_picker.pend*}
  "grant to round register"  {-from u_picker.pend* -to {u_picker.g_part* u_picker.rnd_valid*}}
  "retire"                   {-to {u_picker.retire_q* u_picker.advance_q*}}
  "rows left"                {-to u_picker.rows_left*}
  "credits"                  {-to {u_picker.credit* u_picker.returned*}}
  "picker, all ends"         {-to u_picker.*}
  "intake"                   {-to u_intake.*}
  "store port"               {-to u_store_port.*}
  "clear"                    {-to u_clear.*}
  "read port"                {-to u_read_port.*}
  "round register to spine"  {-from u_picker.* -through_pins u_part*/rnd_*}
  "spine to read port"       {-through_pins u_part*/rs_* -to u_read_port.*}
  "ring node"                {-to u_ring_node.*}
  "store and read pins"      {-from_ports {st_* rd_*}}
  "to output pins"           {-to_ports *}
}

proc objects {kind patterns} {
  set found {}
  foreach pattern $patterns {
    switch $kind {
      ports { set found [concat $found [get_ports -quiet $pattern]] }
      pins { set found [concat $found [get_pins -quiet $pattern]] }
      default { set found [concat $found [get_cells -quiet $pattern]] }
    }
  }
  return $found
}

# Logic levels: cell outputs on the path, repair buffers and inverters counted apart
proc path_levels {pins} {
  set logic 0
  set buffers 0
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin direction] ne "output"} continue
    set master [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(BUF|HB|INV)} $master]} { incr buffers } else { incr logic }
  }
  return [list $logic $buffers]
}

puts [format "%-24s %8s %8s %6s %5s  %s" group arrival slack levels bufs "start -> end"]
foreach {label spec} $groups {
  set args {}
  foreach {option patterns} $spec {
    switch $option {
      -from_ports { lappend args -from [objects ports $patterns] }
      -to_ports { lappend args -to [objects ports $patterns] }
      -through_pins { lappend args -through [objects pins $patterns] }
      default { lappend args $option [objects cells $patterns] }
    }
  }
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts [format "%-24s %8s" $label "no path"]
    continue
  }
  set worst [lindex $ends 0]
  set pins [lreverse [[$worst path] pins]]
  set first [lsearch -exact [lmap pin $pins { get_property $pin is_register_clock }] 1]
  if {$first > 0} { set pins [lrange $pins $first end] }
  lassign [path_levels $pins] logic buffers
  puts [format "%-24s %8.1f %8.1f %6d %5d  %s -> %s" $label [sta::time_sta_ui [$worst data_arrival_time]] \
    [sta::time_sta_ui [$worst slack]] $logic $buffers [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}

# full paths of the groups that PATHS_FULL names, separated by semicolons
if {[info exists ::env(PATHS_FULL)]} {
  set full [split $::env(PATHS_FULL) ";"]
  foreach {label spec} $groups {
    if {$label ni $full} continue
    puts "\n$label"
    set args {}
    foreach {option patterns} $spec {
      if {$option eq "-through_pins"} { lappend args -through [objects pins $patterns] } \
      elseif {$option eq "-from_ports"} { lappend args -from [objects ports $patterns] } \
      elseif {$option eq "-to_ports"} { lappend args -to [objects ports $patterns] } \
      else { lappend args $option [objects cells $patterns] }
    }
    report_checks {*}$args -path_delay max -digits 1 -fields {fanout cap}
  }
}
