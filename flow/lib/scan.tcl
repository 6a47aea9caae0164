# Scan: flop swap after the floorplan, chains stitched by location after the first placement

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan_enable_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::scan_enable_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan enable port $::scan_enable_port has no net" }
  return [$port getNet]
}

# The scan flop has more pins than the plain one, which swapMaster refuses, so the flop
# is made anew under its old name with D, CLK and QN on their old nets, in its old region.
proc swap_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  if {$region ne "NULL"} { $region addInst $flop }
  return $flop
}

# Every plain flop takes the scan flop of its drive and Vt, unless it is a synchronizer stage.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set swapped 0
  set kept {}
  set other {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set scan_master [kit_scan_flop $master]
    if {$scan_master eq ""} {
      set kind [$inst getMaster]
      if {[$kind isSequential] && ![$kind isBlock] && ![string match ICG* $master]} {
        lappend other "[$inst getName] ($master)"
      }
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      lappend kept [$inst getName]
      continue
    }
    set new [$db findMaster $scan_master]
    if {$new eq "NULL"} { error "no scan flop $scan_master for [$inst getName]" }
    set flop [swap_flop $inst $new]
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept out"
  foreach name $kept { puts "scan: kept out $name" }
  foreach name $other { puts "scan: not a scan candidate $name" }
  return $swapped
}

# Clock port behind a flop, through clock gates, buffers and inverters
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} break
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc scan_flops {{clock ""}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$clock eq "" || [scan_clock_of $inst] eq $clock} { lappend flops $inst }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the flops into chains of equal length. Each chain takes two bands of equal count,
# going east in the lower band and back west in the upper one, so that it starts and ends
# at the west edge, where the test ports are.
proc scan_order {flops chain_count} {
  set by_height [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[inst_centre $inst] }]]
  set bands [expr {2 * $chain_count}]
  set total [llength $by_height]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    foreach band [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set first [expr {$band * $total / $bands}]
      set last [expr {($band + 1) * $total / $bands - 1}]
      set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer -index 1 $direction [lrange $by_height $first $last]] {
        lappend order [lindex $entry 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Where a chain must end: an output port or a block's scan-in pin
proc scan_end_point {end} {
  set block [ord::get_db_block]
  if {[lindex $end 0] eq "port"} {
    set box [[lindex [[$block findBTerm [lindex $end 1]] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [split [lindex $end 1] /] inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the flops among chains that end at given points: each flop goes to the nearest end
# with room left, those with the clearest choice first, and each chain is then ordered
# backwards from its end, always to the nearest flop left.
proc scan_order_to_ends {flops ends} {
  set chain_count [llength $ends]
  set room [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  set points [lmap end $ends { scan_end_point $end }]
  set choices {}
  foreach inst $flops {
    set at [inst_centre $inst]
    set costs [lsort -real -index 1 [lmap point $points index [lsearch -all $points *] { list $index [distance $at $point] }]]
    set margin [expr {$chain_count > 1 ? [lindex $costs 1 1] - [lindex $costs 0 1] : 0}]
    lappend choices [list $inst $margin [lmap cost $costs { lindex $cost 0 }]]
  }
  set groups [lrepeat $chain_count {}]
  foreach choice [lsort -real -decreasing -index 1 $choices] {
    foreach index [lindex $choice 2] {
      if {[llength [lindex $groups $index]] < $room} {
        lset groups $index end+1 [lindex $choice 0]
        break
      }
    }
  }
  set chains {}
  foreach group $groups point $points {
    set left [lmap inst $group { list $inst [inst_centre $inst] }]
    set order {}
    set at $point
    while {[llength $left]} {
      set best 0
      set best_cost inf
      set index 0
      foreach entry $left {
        set cost [distance $at [lindex $entry 1]]
        if {$cost < $best_cost} { set best $index; set best_cost $cost }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      set order [linsert $order 0 [lindex $entry 0]]
      set at [lindex $entry 1]
    }
    lappend chains $order
  }
  return $chains
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Disconnects a port that the RTL ties low and removes the tie cell if nothing else uses it.
proc free_tied_port {port} {
  set net [$port getNet]
  if {$net eq "NULL"} { return }
  $port disconnect
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
  }
}

# A chain start is a scan-in port or a hardened block's scan-out pin.
proc scan_anchor {start} {
  if {[lindex $start 0] eq "pin"} { return $start }
  return [list port $start]
}

proc scan_start_net {start} {
  set block [ord::get_db_block]
  lassign [scan_anchor $start] kind name
  if {$kind eq "pin"} {
    lassign [split $name /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} { error "scan chain start $name has no net" }
  return $net
}

# A chain runs from its start through each flop's SI and QN to its end, which is an output
# port or the scan-in pin of a hardened block. The flops are joined before the end is
# freed, since the start's net may be the one that the RTL gives the end port.
proc scan_stitch {start end flops} {
  set block [ord::get_db_block]
  set net [scan_start_net $start]

  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }

  if {[lindex $end 0] eq "port"} {
    set out_port [$block findBTerm [lindex $end 1]]
    free_tied_port $out_port
    $out_port connect $net
  } else {
    lassign [split [lindex $end 1] /] inst_name pin_name
    set end_pin [[$block findInst $inst_name] findITerm $pin_name]
    $end_pin disconnect
    $end_pin connect $net
  }
}

proc scan_write_chains {file chains} {
  set out [open $file w]
  set index 0
  foreach chain $chains {
    lassign $chain scan_in end flops
    puts $out "chain $index $scan_in -> $end [llength $flops]"
    foreach flop $flops { puts $out "  [$flop getName]" }
    incr index
  }
  close $out
}
