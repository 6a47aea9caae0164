# Incremental placement and routing of the cells and nets that an ECO step changed

# Pins of every net, with their shapes' boxes: a net whose pins changed or moved gets new wires.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach bterm [$net getBTerms] { lappend list [$bterm getName] }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

# Cells that kept their master and place are locked while the changed ones are legalized,
# then the wires of every net whose pins changed or moved are taken up and routed again.
proc route_changes {step old_places old_pins} {
  global dir signal_layers
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  set moved 0
  dict for {name place} [cell_places] {
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne $place} { incr moved }
  }
  set rewired 0
  dict for {name pins} [net_pins] {
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rewired
  }
  puts "eco: $step changed or moved $moved cells, $rewired nets to route"
  global_route -end_incremental

  # An ECO's detailed route can stop at a pin without access point (DRT-1231) on a net
  # that was not touched. The wires of the nets that it names are taken up too, and the
  # route is run once more.
  lassign [split $signal_layers -] bottom_layer top_layer
  if {[catch {
    detailed_route -output_drc $dir/${step}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  } message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
      if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    if {![llength $nets]} { error "eco: DRT-1231 names no net: $message" }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: DRT-1231, [llength $nets] more nets taken up"
    detailed_route -output_drc $dir/${step}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  }
}

# Nets routed anew can detour round congestion that the repairs before the route did not
# see. The wires are extracted, slew and setup are mended once more, and what that changes
# is routed again. The new buffers' nets can detour too (two of 170 um for 30 um at the
# top), so the mend repeats while slew or setup misses remain, and the stage stops if any
# are left after the last round.
proc electrical_misses {} {
  set value [scan_enable_case]
  unset_case_analysis [get_ports $::scan_enable_port]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis $value [get_ports $::scan_enable_port]
  return $misses
}

proc mend_detours {stage step setup_margin setup_options} {
  set rounds 4
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    extract_parasitics -ext_model_file $::kit_extraction_rules -for_timing
    set name [expr {$round == 1 ? $step : "$step$round"}]
    if {$round > 1} {
      set misses [electrical_misses]
      set late [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1]]
      puts "eco: after the $step route of round [expr {$round - 1}], $misses slew or load misses and $late path groups under 0"
      if {!$misses && !$late} {
        # The check's extraction drops the router's patches, which a route with nothing to change puts back.
        global_route -start_incremental
        route_changes $name [cell_places] [net_pins]
        break
      }
      if {$round > $rounds} { error "eco: $misses slew or load misses and $late late path groups left after $rounds rounds" }
    }
    report_stage $stage ${name}_before
    global_route -start_incremental
    set old_places [cell_places]
    set old_pins [net_pins]
    if {[info exists ::eco_slew_margin]} { repair_electrical -slew_margin $::eco_slew_margin }
    repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    route_changes $name $old_places $old_pins
  }
}

# Threshold recovery: SLVT cells whose outputs keep at least min_slack of setup slack take
# the LVT cell of the same footprint, so no wire moves. Swaps on paths that then miss the
# margin are taken back, worst path first.
proc recover_slvt {min_slack margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> stem]} continue
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF"} continue
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "" || $worst < $min_slack} continue
    set lvt [$db findMaster ${stem}_ASAP7_75t_L]
    if {$lvt eq "NULL" || [$lvt getWidth] != [[$inst getMaster] getWidth]} continue
    if {[$inst swapMaster $lvt]} { dict set swapped [$inst getName] $master }
  }
  puts "eco: [dict size $swapped] SLVT cells with $min_slack ps in hand take LVT"

  set taken_back 0
  for {set round 0} {$round < 200} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -slack_max $margin]
    if {![llength $paths]} break
    set found 0
    foreach path $paths {
      foreach pin [[$path path] pins] {
        set name [get_full_name [get_property $pin instance]]
        if {![dict exists $swapped $name]} continue
        [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr taken_back
        set found 1
      }
    }
    if {!$found} break
  }
  puts "eco: $taken_back of them taken back to SLVT to keep $margin ps"
}

# Hold budget of input ports against the clock's mean arrival, less extra ps
proc input_hold_budget {patterns extra} {
  set ports [get_ports $patterns]
  if {![llength $ports]} { error "input_hold_budget: no port matches $patterns" }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] $ports
  puts "eco: [llength $ports] inputs held [expr {$extra}] ps inside their hold budget"
}

# Clock leaves whose registers or blocks see more than limit ps of clock slew at the session's
# corners: the leaf buffer moves to the centre of its sinks, so that the wire from it to
# them is no longer in series with the whole load. route_changes then legalizes the
# buffer and routes its input and output nets again. Returns the names of the moved leaves.
proc clock_leaf_moves {limit} {
  set block [ord::get_db_block]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      lappend sinks $iterm
      # a leaf drives registers and blocks only, no buffer or clock gate of the tree
      if {[regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {$driver eq "" || ![llength $sinks] || !$leaf} continue
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    set worst 0
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} { set worst $slew }
      }
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {$worst <= $limit} continue
    set n [llength $sinks]
    set master [$inst getMaster]
    set old [$inst getLocation]
    set nx [expr {round($x / $n - [$master getWidth] / 2.0)}]
    set ny [expr {round($y / $n - [$master getHeight] / 2.0)}]
    # The legalizer keeps cells out of a region that they are not members of, and the tree
    # builder makes none of its buffers a member: a leaf whose sinks all lie in one region
    # joins it, or it is pushed back out of the region where its sinks are.
    set regions [lsort -unique [lmap iterm $sinks { [$iterm getInst] getRegion }]]
    set region [lindex $regions 0]
    set joined ""
    if {[llength $regions] == 1 && $region ne "NULL" && [$inst getRegion] eq "NULL"} {
      $region addInst $inst
      set joined ", joins region [$region getName]"
    }
    $inst setLocation $nx $ny
    puts [format "eco: clock leaf %s (%d sinks, %.1f ps) moved from %s to %d %d%s" [$inst getName] $n $worst $old $nx $ny $joined]
    lappend moved [$inst getName]
  }
  return $moved
}

# Ports that meet logic with no buffer between: a repair after the port buffers were
# placed can take a port's buffer away. Each such port gets a buffer of its own again,
# put at the port and legalized by route_changes. Returns the names of the ports.
proc port_buffer_repair {buffer_cell} {
  set block [ord::get_db_block]
  set repaired {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set io [$bterm getIoType]
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      # delay cells are buffers too
      set buffer [regexp {^(BUF|HB)} [$master getName]]
      if {$io eq "INPUT" && [$iterm isInputSignal] && !$buffer} { set bare 1 }
      if {$io eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 1), [ord::dbu_to_microns [$core xMax]] - 1)}]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 1), [ord::dbu_to_microns [$core yMax]] - 1)}]
    set port [get_ports [$bterm getName]]
    set inst [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $port] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_buffer]
    puts "eco: port [$bterm getName] ($io) met logic with no buffer; a $buffer_cell put at $x $y"
    lappend repaired [$bterm getName]
  }
  return $repaired
}

