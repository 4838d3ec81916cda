# reset trees
# repair_design buffers a reset with sg13g2_buf_1 fanout trees, which left rst_n 0.46 ns
# short of recovery in the channel. Each net that drives more than eight RESET_B pins
# gets a tree of its own instead, built bottom up from clusters of eight loads by location.
set block [ord::get_db_block]
set fanout 8

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split across the wider spread, so that all clusters but the last are full
proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {($groups + 1) / 2 * $size}]
  return [concat [clusters [lrange $sorted 0 $cut-1] $size] [clusters [lrange $sorted $cut end] $size]]
}

set roots {}
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > $fanout} {
    lappend roots $net
  }
}

set db [ord::get_db]
set leaf_buffer [$db findMaster sg13g2_buf_4]
set branch_buffer [$db findMaster sg13g2_buf_8]
set count 0
foreach root $roots {
  set name [$root getName]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set total [llength $loads]
  set level 0
  while {[llength $loads] > $fanout} {
    incr level
    set master [expr {$level == 1 ? $leaf_buffer : $branch_buffer}]
    set items [lmap iterm $loads {list $iterm {*}[centre $iterm]}]
    set loads {}
    foreach group [clusters $items $fanout] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $group]}]
      incr count
      set buffer [odb::dbInst_create $block $master reset_tree_$count]
      set branch [odb::dbNet_create $block reset_tree_net_$count]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend loads [$buffer findITerm A]
    }
  }

  # a port buffer at the root drives the whole first level
  set driver [$root getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster $branch_buffer
  }
  puts "reset tree: $name drives $total loads through $level levels"
}
puts "reset tree: $count buffers"
