# Chains are stitched by placed location, one clock domain each. SCAN_CHAINS lists
# {scan input port, scan output port, clock} for each chain; a clock's flops are shared
# among its chains in equal runs of a serpentine through bands 30 um high.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {30.0 * $dbu}]

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set clocks {}
foreach chain $::env(SCAN_CHAINS) {
  dict lappend clocks [lindex $chain 2] $chain
}

dict for {clock chains} $clocks {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [serpentine $flops $band]
  set count [llength $chains]
  set length [expr {([llength $flops] + $count - 1) / $count}]

  set index 0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    incr index

    # a chain must not end on a synchronizer's first stage
    if {[info exists ::env(SCAN_NOT_LAST)]} {
      foreach pattern $::env(SCAN_NOT_LAST) {
        while {[string match $pattern [[lindex $members end] getName]]} {
          set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }
      }
    }

    set previous [[$block findBTerm $scan_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $previous
    }
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst]
    }

    # scan output: its tie-off in the RTL gives way to the last flop, through an AND with
    # the scan enable where SCAN_OUT_GATE names the enable port, so that the output holds
    # still outside shift
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    if {[info exists ::env(SCAN_OUT_GATE)]} {
      set enable [[$block findBTerm $::env(SCAN_OUT_GATE)] getNet]
      set name [string map {[ _ ] _} $scan_out]
      set master [[$block getDataBase] findMaster sg13g2_and2_1]
      set gate [odb::dbInst_create $block $master "${name}gate"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $enable
      set previous [odb::dbNet_create $block "${name}gated"]
      [$gate findITerm X] connect $previous
      lassign [[lindex $members end] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    puts "scan: chain $scan_in -> $scan_out on $clock, [llength $members] flops"
  }
}
