# Counts on a placed top: cells in the DMA fence, nets with pins both inside and outside it,
# and where the logic within six levels before the egress data registers' inputs stands.
# Usage: ODB=placed.odb openroad -no_init -exit scripts/fence_stats.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set region [$block findRegion dma_port]
set f [lindex [$region getBoundaries] 0]
set x0 [$f xMin]; set y0 [$f yMin]; set x1 [$f xMax]; set y1 [$f yMax]
proc inside {inst} {
  upvar #0 x0 x0 y0 y0 x1 x1 y1 y1
  set b [$inst getBBox]
  expr {[$b xMin] >= $x0 && [$b xMax] <= $x1 && [$b yMin] >= $y0 && [$b yMax] <= $y1}
}
set members 0
set kinds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![inside $inst]} continue
  incr members
  set n [$inst getName]
  if {[regexp {^u_dma_port\.([a-z_]+)} $n -> k]} { dict incr kinds $k } else { dict incr kinds other }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set in 0; set out 0
  foreach it [$net getITerms] {
    if {[inside [$it getInst]]} { set in 1 } else { set out 1 }
  }
  if {$in && $out} { incr crossing }
}
puts "RESULT fence $x0 $y0 $x1 $y1 members $members crossing_nets $crossing"
foreach k [lsort [dict keys $kinds]] { puts "KIND $k [dict get $kinds $k]" }
# backward cone of the egress data registers' D pins, 6 levels, stopping at flops
set in 0; set out 0; set seen {}
set front {}
foreach inst [$block getInsts] {
  if {[string match {u_dma_port.dma_out_data*} [$inst getName]]} {
    set d [$inst findITerm D]
    if {$d ne "NULL"} { lappend front $d }
  }
}
for {set level 0} {$level < 6} {incr level} {
  set next {}
  foreach it $front {
    set net [$it getNet]
    if {$net eq "NULL"} continue
    foreach drv [$net getITerms] {
      if {![$drv isOutputSignal]} continue
      set inst [$drv getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {[inside $inst]} { incr in } else { incr out }
      foreach i2 [$inst getITerms] { if {[$i2 isInputSignal]} { lappend next $i2 } }
    }
  }
  set front $next
}
puts "RESULT egress data cone (6 levels): inside $in outside $out"
