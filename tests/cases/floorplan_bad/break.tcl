# A placed channel spoiled in three ways that check_floorplan must find: an upper bank
# turned with its pins away from the band, a request port moved to the north edge, and
# the scan chain cut after its tenth flop.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set bank [$block findInst {gen_bank\[0\].u_sram.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name req_valid -layer Metal2 \
  -location [list [expr {[$die xMax] / $dbu / 2}] [expr {[$die yMax] / $dbu}]] -force_to_die_boundary

set net [[$block findBTerm scan_in] getNet]
for {set count 0} {$count < 10} {incr count} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm Q] getNet]
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

write_db $::env(BAD_OUT)
