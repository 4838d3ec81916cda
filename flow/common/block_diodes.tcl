# Antenna diodes where nets cross a hardened block's edge, before global routing.
# The block's abstract carries no antenna values, so a net that runs across its edge can
# break the rule in the GDS while the router's own check passes: the top's wire charges a
# gate inside the block, or the block's own wire charges a gate at the top. One diode goes
# beside each of the block's signal inputs and one beside each top gate that a block
# output drives (the kit's diode, sg13g2_antennanp). Clock and supply nets are left out.
# Sourced from the global-route stage with BLOCK_DIODE_MASTERS (the blocks' masters) set.
proc ::block_diodes_add {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} { error "block_diodes: no sg13g2_antennanp in the library" }
  set masters $::env(BLOCK_DIODE_MASTERS)
  set count 0
  set gap 12000
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set io [[$it getMTerm] getIoType]
      set sites {}
      if {$io eq "INPUT"} {
        # beside the pin, just outside the block's halo on the side the pin faces
        lassign [$it getAvgXY] ok x y
        set d [list [expr {$x - $xl}] [expr {$xh - $x}] [expr {$y - $yl}] [expr {$yh - $y}]]
        set side [lsearch -exact $d [tcl::mathfunc::min {*}$d]]
        switch $side {
          0 { set x [expr {$xl - $gap}] }
          1 { set x [expr {$xh + $gap}] }
          2 { set y [expr {$yl - $gap}] }
          3 { set y [expr {$yh + $gap}] }
        }
        lappend sites [list $x $y]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
          set master [[$sink getInst] getMaster]
          if {[$master isBlock]} continue
          set loc [[$sink getInst] getLocation]
          lappend sites $loc
        }
      }
      foreach site $sites {
        set name "ANTENNA_BLOCK_$count"
        set d [odb::dbInst_create $block $diode $name]
        $d setLocation [lindex $site 0] [lindex $site 1]
        $d setPlacementStatus PLACED
        [$d findITerm A] connect $net
        incr count
      }
    }
  }
  puts "block_diodes: $count diodes at the edges of [join $masters {, }]"
  global_connect
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  check_placement
  return $count
}
