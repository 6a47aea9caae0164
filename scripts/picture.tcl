# Layout picture of a DEF: openroad -exit scripts/picture.tcl with PICTURE_DEF, PICTURE_PNG
# and, for a top, PICTURE_LEFS naming the partitions' abstracts. PICTURE_PIXELS sets the
# width (640 unless given).

source [file join [file dirname [info script]] ../flow/lib/kit.tcl]

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach master {fakeram_256x64 fakeram7_256x32} { read_lef [kit_macro_lef $master] }
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Layers/M1 false
  Layers/M2 false
} {
  lappend options -display_option [list $control $visible]
}
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 640}]
save_image -resolution [expr {$width / double($pixels)}] {*}$options $::env(PICTURE_PNG)
