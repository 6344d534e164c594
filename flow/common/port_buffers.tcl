# Port buffers where a port meets logic

# Ports are registered, so most need no buffer. Put one at an input whose net
# reaches a logic gate, and at an output whose net also feeds logic inside or
# comes from no register, so that every port that switches meets registers or
# a buffer and no gate. With PORT_BUFFER_EVERY set, registered ports get one
# too, so that every port meets a buffer.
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

set every_port [expr { [info exists ::env(PORT_BUFFER_EVERY)] && $::env(PORT_BUFFER_EVERY) }]
set at_pin {}
if { [info exists ::env(PORT_BUFFER_AT_PIN)] } {
  set at_pin $::env(PORT_BUFFER_AT_PIN)
}
set at_loads [expr { [info exists ::env(PORT_BUFFER_AT_LOADS)] && $::env(PORT_BUFFER_AT_LOADS) }]

# Return the point {x y} of the rows nearest a point, in database units
proc nearest_row_point { x y } {
  set best {}
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { max([$box xMin], min($x, [$box xMax] - 1)) }]
    set row_y [expr { max([$box yMin], min($y, [$box yMax] - 1)) }]
    set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# A buffer that stands for the port already
proc buffer_pin { iterm } {
  return [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
}

proc register_pin { iterm } {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr { [regexp {^(SDF|DFF)} $master_name] && [lsearch -exact {D SI} [[$iterm getMTerm] getName]] >= 0 }]
}

proc register_output { iterm } {
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }

  # Leave clock ports to the clock tree, whose root buffer stands at the pin
  set skipped 0
  foreach pattern $::env(PORT_BUFFER_SKIP) {
    if { [string match $pattern [$bterm getName]] } {
      set skipped 1
    }
  }
  if { $skipped } {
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
    set registers 0
    foreach load $loads {
      if { [buffer_pin $load] } {
        continue
      } elseif { [register_pin $load] } {
        incr registers
      } else {
        incr gates
      }
    }
    if { $gates == 0 && ($registers == 0 || !$every_port) } {
      continue
    }
    if { [$net isDoNotTouch] } {
      continue
    }
  } elseif { [$bterm getIoType] == "OUTPUT" } {
    if { [llength $drivers] != 1 } {
      continue
    }
    set driver [lindex $drivers 0]
    if { [llength $loads] == 0 && ([buffer_pin $driver] || ([register_output $driver] && !$every_port)) } {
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

  # Stand it halfway between the pin and the mean of the cells on its net, at
  # that mean with PORT_BUFFER_AT_LOADS set, or in the rows nearest the pin
  # for the ports that PORT_BUFFER_AT_PIN names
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
  set nearest 0
  foreach pattern $at_pin {
    if { [string match $pattern [$bterm getName]] } {
      set nearest 1
    }
  }
  if { $nearest } {
    $buffer setLocation {*}[nearest_row_point $pin_x $pin_y]
  } elseif { $at_loads } {
    $buffer setLocation [expr { round($mean_x) }] [expr { round($mean_y) }]
  } else {
    $buffer setLocation [expr { ($pin_x + $mean_x) / 2 }] [expr { ($pin_y + $mean_y) / 2 }]
  }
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
puts "Port buffers: $count ports got a buffer"

# Hold each port that meets one buffer, with its buffer, unless
# PORT_BUFFER_HOLD is 0. Timing repair would otherwise take the buffer out or
# merge it into the gate behind it, and hold repair would put its delay cells
# on the port's side.
set held 0
set hold_buffers [expr { ![info exists ::env(PORT_BUFFER_HOLD)] || $::env(PORT_BUFFER_HOLD) }]
foreach bterm [expr { $hold_buffers ? [$block getBTerms] : {} }] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  incr held
}
puts "Port buffers: $held ports held with their buffers"

# Join the new buffers to the supply nets
global_connect
