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
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set outer [odb::dbNet_create $block ${name}_port]
  $port disconnect
  $port connect $outer
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $outer
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer: $name"
}
