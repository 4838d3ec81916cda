# Usage: openroad -exit check_placed.tcl, with CHECK_ODB, CHECK_SDC and the LIB lists set.
set failures {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$read_error} {
  fail "$::env(CHECK_SDC) stops: $message"
}
foreach line [split $said "\n"] {
  if {[regexp -nocase {not found|no match|ignored} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set said [sta::redirect_string_end]
if {[string trim $said] ne ""} {
  puts $said
  fail "check_setup is not clean"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getId] > [$inst getId]
        && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr loose
        if {$loose <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$::env(CHECK_GRID_ARGS)} message]} {
      fail "grid of [$net getName]: $message"
    }
  }
}

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures in $::env(CHECK_ODB) with $::env(CHECK_SDC)"
  exit 1
}
puts "check_placed: clean, $::env(CHECK_ODB) with $::env(CHECK_SDC)"
