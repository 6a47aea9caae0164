# Static IR drop of the top: IR_DEF (the top's routed DEF), IR_BLOCK_LEF (the partition's
# abstract) and IR_PARTITION_MW (one partition's power from its own sign-off run); the
# report goes to the log. Sources are the block's M9 supply pins, and the top's own cells
# take the SS corner's Liberty power at the default activity.

source [file join [file dirname [info script]] ../flow/lib/kit.tcl]
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_lef $::env(IR_BLOCK_LEF)

# Current sinks on M6, one per rail
set out [open $::env(IR_SINK_LEF) w]
foreach {rail use} {VDD POWER VSS GROUND} {
  puts $out "MACRO IR_SINK_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;"
  puts $out "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $out "        RECT 0 0 0.288 0.288 ;\n    END\n  END $rail\nEND IR_SINK_$rail\n"
}
close $out
read_lef $::env(IR_SINK_LEF)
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

# Each partition draws its power through the top's M7-to-M6 vias that land on its
# supply straps, an equal share at each. Joined at one node, as the partition's own
# pins would be, the whole current would cross the partition's thin M6 straps sideways,
# which its own grid does not do.
set block [ord::get_db_block]
set partition_watts [expr {1e-3 * $::env(IR_PARTITION_MW)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcb_partition"} { lappend partitions $inst }
}
if {[llength $partitions] != 8} { error "ir: [llength $partitions] partitions, not 8" }
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set master [[ord::get_db] findMaster IR_SINK_$rail]
  set landings [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
      lassign [$sbox getViaXY] x y
      foreach part $partitions {
        set box [$part getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict lappend landings [$part getName] [list $x $y]
        }
      }
    }
  }
  foreach part $partitions {
    set name [$part getName]
    if {![dict exists $landings $name]} { error "ir: no $rail via lands on $name" }
    set points [dict get $landings $name]
    set watts [expr {$partition_watts / [llength $points]}]
    set index 0
    foreach point $points {
      lassign $point x y
      set sink [odb::dbInst_create $block $master "ir_sink_${rail}_${name}_[incr index]"]
      $sink setLocation [expr {$x - 144}] [expr {$y - 144}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $rail] connect $net
      set_pdnsim_inst_power -inst [$sink getName] -power $watts
    }
    puts "ir: $rail $name [llength $points] landings, [format %.3f [expr {1e6 * $watts}]] uW each"
  }
}

foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net
}
puts "ir: done"
