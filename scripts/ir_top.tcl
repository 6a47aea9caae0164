# Static IR drop of the top's own cells, the partitions drawing no current: IR_DEF (the
# top's routed DEF) and IR_BLOCK_LEF (the partition's abstract); the report goes to the log. Sources are the
# block's M9 supply pins, and cell power comes from the SS corner's Liberty at the
# default activity.

source [file join [file dirname [info script]] ../flow/lib/kit.tcl]
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_lef $::env(IR_BLOCK_LEF)
foreach file [kit_cell_liberty SS] { read_liberty $file }
read_def $::env(IR_DEF)

# The kit's LEF has no resistance: each layer takes the flow's wire values, per um of its
# minimum width turned into ohms a square, and each cut the flow's via value. M8 and M9
# take the extraction rules' values, as the flow does.
set tech [ord::get_db_tech]
set in [open $kit_dir/setRC.tcl]
set rc_lines [split [read $in] \n]
close $in
lappend rc_lines "set_layer_rc -layer M8 -resistance 8.4e-3" "set_layer_rc -layer M9 -resistance 8.9e-3"
foreach line $rc_lines {
  if {![regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name kohms]} continue
  set layer [$tech findLayer $name]
  if {$kind eq "via"} {
    $layer setResistance [expr {1000.0 * $kohms}]
  } else {
    $layer setResistance [expr {1000.0 * $kohms * [ord::dbu_to_microns [$layer getWidth]]}]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] <= 0 && [$layer getName] ni {V0 M1 V9 Pad}} {
    error "ir: [$layer getName] has no resistance"
  }
}

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_power_activity -input -activity 0.1

foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net
}
puts "ir: done"
