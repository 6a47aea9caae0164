# Worst paths of a synthesized level by group (LEVEL and BUILD from the environment)
#
# Clocks are ideal and wires have no parasitics, so the slacks are upper bounds
# until placement.

set level $env(LEVEL)
set build $env(BUILD)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

if {$level eq "wcb_top"} {
  read_verilog $build/wcb_partition/synth/synth.v
}
read_verilog $build/$level/synth/synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

# Path groups of each level
if {$level eq "wcb_partition"} {
  set groups {
    "round input to buffer"      {-from {round_* u_bank*.round_*} -to u_bank*.u_buffer.*}
    "drain, merge and encode"    {-to u_bank*.u_port.write_*}
    "SRAM read to syndrome"      {-from {u_bank*.u_data.u_macro u_bank*.u_check.u_macro}}
    "correction and merge"       {-from u_bank*.u_read.syndrome_* -to u_bank*.u_read.merge_*}
    "read request pin"           {-from_ports rq_*}
    "reset pin"                  {-from_ports rst_n}
    "output pins"                {-to_ports *}
  }
} else {
  set groups {
    "picker loop"                {-from u_picker.pend* -to u_picker.pend*}
    "picker, all ends"           {-to u_picker.*}
    "intake"                     {-to u_intake.*}
    "store port"                 {-to u_store_port.*}
    "read port"                  {-to u_read_port.*}
    "round register to spine"    {-from u_picker.* -through_pins u_part*/rnd_*}
    "spine to read port"         {-through_pins u_part*/rs_* -to u_read_port.*}
    "ring node"                  {-to u_ring_node.*}
    "store and read pins"        {-from_ports {st_* rd_*}}
  }
}

proc objects {kind patterns} {
  set found {}
  foreach pattern $patterns {
    if {$kind eq "ports"} {
      set found [concat $found [get_ports -quiet $pattern]]
    } elseif {$kind eq "pins"} {
      set found [concat $found [get_pins -quiet $pattern]]
    } else {
      set found [concat $found [get_cells -quiet $pattern]]
    }
  }
  return $found
}

puts [format "%-26s %9s %9s  %s" group arrival slack "start -> end"]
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
    puts [format "%-26s %9s" $label "no path"]
    continue
  }
  set worst [lindex $ends 0]
  set pins [lreverse [[$worst path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      break
    }
  }
  puts [format "%-26s %9.1f %9.1f  %s -> %s" $label [sta::time_sta_ui [$worst data_arrival_time]] \
    [sta::time_sta_ui [$worst slack]] [get_full_name $start] [get_full_name [lindex $pins end]]]
}

puts ""
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full -digits 1
