# ports on the east edge, within the band
# The band runs from the lower banks' pin halo to the upper banks' pin halo. Pins go
# down the edge by interface, requests first, spread evenly on Metal3 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set bank_height 191.34
set pin_halo 20.0
set bottom [expr {[$core yMin] / double($dbu) + $bank_height + $pin_halo}]
set top [expr {$bottom + floor(([$core dy] / double($dbu) - 2 * $bank_height) / 3.78) * 3.78 - 2 * $pin_halo}]
set east [expr {[$die xMax] / double($dbu)}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set order {}
foreach pattern {
  req_valid req_write req_addr* req_be* req_tag* req_data*
  clk rst_n
  crd_valid rsp_valid rsp_tag* rsp_data*
  bist_mode bist_men bist_wen bist_ren bist_bank* bist_addr* bist_din* bist_bm* bist_dout* bist_idle
  test_mode scan_en scan_in scan_out
} {
  lappend order {*}[port_bits $pattern]
}
if {[llength $order] != [llength [$block getBTerms]]} {
  error "pins: [llength $order] of [llength [$block getBTerms]] ports ordered"
}

set step [expr {($top - $bottom) / ([llength $order] + 1)}]
if {$step < 0.84} {
  error "pins: [llength $order] ports do not fit the band at two tracks apart"
}
set y $top
foreach name $order {
  set y [expr {$y - $step}]
  place_pin -pin_name $name -layer Metal3 -location [list $east [expr {round($y / 0.42) * 0.42}]] \
    -force_to_die_boundary
}
