# Port buffers beside the port. The port keeps its own net, and the logic moves to a new
# one: a net left with the port's name but without the port is written out under that
# name, so the netlist ties the logic to the port again (runs/top-route-4, r4e).

# an output port fed straight by logic gets a buffer of its own beside the port
proc buffer_output_port {name master_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "port $name is not connected"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      return
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  # brackets of a bus bit become underscores in the new names
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_unbuffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  place_port_buffer $buffer $port $master
  puts "port buffer: $name"
}

# an input port that meets logic straight (antenna diodes aside) gets a buffer of its own
# beside the port; the loads and their diodes move to the buffer's output
proc buffer_input_port {name master_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "port $name is not connected"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] ne "sg13g2_antennanp"} {
      lappend loads [$master getName]
    }
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $loads 0]]} {
    return
  }
  set master [[ord::get_db] findMaster $master_name]
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  place_port_buffer $buffer $port $master
  puts "port buffer: $name"
}

proc place_port_buffer {buffer port master} {
  set block [ord::get_db_block]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# every port whose name matches one of the patterns, inputs and outputs alike
proc buffer_ports {patterns master_name} {
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[$port getIoType] eq "INPUT"} {
          buffer_input_port $name $master_name
        } else {
          buffer_output_port $name $master_name
        }
        break
      }
    }
  }
}

# A net that carries a port's name without that port is renamed, since the netlist would
# join it to the port, and an input port's net takes the port's name. Returns the number
# of nets renamed.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$port getNet]} {
      continue
    }
    set base [string map {[ _ ] {}} $name]
    set new ${base}_inner
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    puts "net renamed: $name -> $new"
    incr renamed
  }
  # the netlist joins an output port to its net by an assignment, but an input port only
  # through a net of the port's own name
  foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    puts "net renamed: [$net getName] -> $name"
    $net rename $name
    incr renamed
  }
  return $renamed
}
