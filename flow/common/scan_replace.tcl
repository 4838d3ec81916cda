# Each flop is swapped for its scan twin by odb. The scan twins keep every pin of the
# plain flop and add SCD and SCE. SCE joins the scan_en port, SCD waits for stitching.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# path exceptions as written, one statement per entry
proc path_exceptions {file} {
  set stream [open $file]
  set text [string map [list "\\\n" ""] [read $stream]]
  close $stream
  set found {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay) } $line]} {
      lappend found $line
    }
  }
  return $found
}

# Destroying a flop takes it out of every exception that names it, and an exception
# left with no end then covers every path of its clock. The constraints are written
# before the swap and read again after it, when the names find the scan flops.
set exception_dir [file join $::env(RESULTS_DIR) scan_replace]
file mkdir $exception_dir
write_sdc -no_timestamp $exception_dir/before.sdc
set exceptions_before [path_exceptions $exception_dir/before.sdc]

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $twin
  }
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan: $replaced flops replaced by scan flops"

sta::clear_sta
read_sdc $exception_dir/before.sdc
write_sdc -no_timestamp $exception_dir/after.sdc
if {[lsort [path_exceptions $exception_dir/after.sdc]] ne [lsort $exceptions_before]} {
  error "scan: path exceptions differ after the swap, see $exception_dir"
}
puts "scan: [llength $exceptions_before] path exceptions read again"

# no plain flop may be left
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is still a plain flop"
  }
}
