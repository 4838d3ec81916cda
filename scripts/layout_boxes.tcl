# dumps the die, macros, hardened blocks and standard cells of a database as boxes in um
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isFiller] || [$master getType] == "CORE_WELLTAP" } {
    continue
  } elseif { [$inst isPlaced] == 0 } {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

close $out
exit
