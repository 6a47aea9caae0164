# Power grid: rails, straps up to the block's top supply layer, SRAM and partition grids

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  if {$offset eq "blocks"} {
    # VDD first, above the hardened blocks' VDD straps or over their centre columns, as
    # the floorplan placed them
    set core [[ord::get_db_block] getCoreArea]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set offset [expr {$block_strap_phase - [ord::dbu_to_microns [$core yMin]]}]
    } else {
      # The pitch given is the least one, and the straps take the densest pitch that
      # repeats exactly over a column pitch, so that every column sees the same pattern.
      set offset [expr {$block_centre_phase - [ord::dbu_to_microns [$core xMin]]}]
      set repeats [expr {floor($column_pitch / $pitch + 1e-6)}]
      if {$repeats < 1} { error "$layer pitch $pitch exceeds the column pitch" }
      set pitch [expr {$column_pitch / $repeats}]
      puts [format "power grid: %s straps every %.4f um, %d pairs a column" $layer $pitch [expr {int($repeats)}]]
    }
    set offset [expr {$offset - floor($offset / $pitch) * $pitch}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -starts_with POWER
    continue
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach strap $grid_straps {
  set layer [lindex $strap 0]
  set cut_pitch [dict get $grid_cut_pitch $lower-$layer]
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $layer]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $cut_pitch
  }
  set lower $layer
}

# SRAMs: their supply pins are M4 bars, so the M5 straps run on over them.
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
  foreach strap $grid_straps {
    lassign $strap layer width pitch offset
    if {$layer eq "M5"} {
      add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
    }
  }
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Hardened partitions: their M6 straps are pins, which the top's M7 straps cross. The
# core's M5 and M6 straps stop a halo short of a partition, because a strap end within a
# spacing of the partition's M6 obstruction breaks the rule and the router cannot mend it.
# A partition's current enters the grid along the centre column of its straps, so its M7
# straps are laid from its own outline: VDD over the centre column, VSS one strap's
# spacing to each side of it, and both rails on the core's pitch from there.
if {[llength $block_masters] > 0} {
  define_pdn_grid -name partition -macro -cells $block_masters -voltage_domains CORE \
    -halo [lrepeat 4 $block_grid_halo]
  set strap [lsearch -inline -index 0 $grid_straps $block_strap_layer]
  lassign $strap layer width pitch
  set master [[ord::get_db] findMaster [lindex $block_masters 0]]
  set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set centre [expr {round([ord::dbu_to_microns [$master getWidth]] / 2 / $track_pitch) * $track_pitch}]
  foreach net {VDD VSS} shift [list 0 [expr {$pitch / 2}]] {
    set offset [expr {$centre + $shift - floor(($centre + $shift) / $pitch) * $pitch}]
    add_pdn_stripe -grid partition -layer $layer -width $width -pitch $pitch -offset $offset -nets $net
  }
  foreach side {-1 1} {
    add_pdn_stripe -grid partition -layer $layer -width $width -pitch $pitch -nets VSS \
      -offset [expr {$centre + $side * $block_strap_flank}]
  }
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6-M7]
  add_pdn_connect -grid partition -layers {M7 M8}
}

pdngen
