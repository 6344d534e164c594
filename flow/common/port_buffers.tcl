# Port buffers where a port meets logic

# Ports are registered, so most need no buffer. Put one at an input whose net
# reaches a logic gate, and at an output whose net also feeds logic inside or
# comes from no register, so that every port that switches meets registers or
# a buffer and no gate.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if { $buffer_master == "NULL" } {
  utl::error FLW 731 "port buffers: no cell $::env(PORT_BUFFER_CELL)"
}
foreach mterm [$buffer_master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  if { [$mterm getIoType] == "INPUT" } {
    set buffer_in [$mterm getName]
  } else {
    set buffer_out [$mterm getName]
  }
}

# A register's data input, or a buffer that stands for the port already
proc register_pin { iterm } {
  set master_name [[[$iterm getInst] getMaster] getName]
  if { [regexp {^BUF} $master_name] } {
    return 1
  }
  return [expr { [regexp {^(SDF|DFF)} $master_name] && [lsearch -exact {D SI} [[$iterm getMTerm] getName]] >= 0 }]
}

proc register_output { iterm } {
  return [regexp {^(SDF|DFF|BUF)} [[[$iterm getInst] getMaster] getName]]
}

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }

  # Leave clock ports to the clock tree, whose root buffer stands at the pin
  if { [lsearch -exact $::env(PORT_BUFFER_SKIP) [$bterm getName]] >= 0 } {
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { [$bterm getIoType] == "INPUT" } {
    set gates 0
    foreach load $loads {
      if { ![register_pin $load] } {
        incr gates
      }
    }
    if { $gates == 0 } {
      continue
    }
    if { [$net isDoNotTouch] } {
      continue
    }
  } elseif { [$bterm getIoType] == "OUTPUT" } {
    if { [llength $drivers] != 1 } {
      continue
    }
    if { [llength $loads] == 0 && [register_output [lindex $drivers 0]] } {
      continue
    }
  } else {
    continue
  }

  # Give the port a net of its own through the buffer, placed at its pin. A
  # net named as its port keeps that name on the port's side, so that
  # netlists and parasitics name it alike.
  set port_net [odb::dbNet_create $block "port_buffer_port_$count"]
  if { [$net getName] == [$bterm getName] } {
    $net rename "port_buffer_net_$count"
    $port_net rename [$bterm getName]
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$count"]
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Stand it halfway between the pin and the mean of the cells on its net
  set sum_x 0
  set sum_y 0
  set cells [concat $loads $drivers]
  foreach iterm $cells {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set mean_x [expr { $sum_x / [llength $cells] }]
  set mean_y [expr { $sum_y / [llength $cells] }]
  $buffer setLocation [expr { ($pin_x + $mean_x) / 2 }] [expr { ($pin_y + $mean_y) / 2 }]
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port_net
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm $buffer_in] connect $port_net
    [$buffer findITerm $buffer_out] connect $net
  } else {
    [$buffer findITerm $buffer_in] connect $net
    [$buffer findITerm $buffer_out] connect $port_net
  }
  incr count
}
puts "Port buffers: $count ports that meet logic got a buffer"

# Join the new buffers to the supply nets
global_connect
