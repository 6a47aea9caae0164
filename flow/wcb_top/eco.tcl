# Stitching freed each core scan-out port from the partition's last chain output, and the
# net of that output kept the port's name. A netlist written from the DEF then gives the
# port two drivers, so the net is renamed after the partition pin that drives it.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net eq "NULL" || [$port getNet] eq $net} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" }
  }
  if {$driver eq ""} { error "eco: net [$net getName] has the name of a port that it does not reach, and no driver" }
  set name [string map {/ _ [ _ ] _} $driver]
  puts "eco: net [$net getName] renamed $name"
  $net rename $name
}
