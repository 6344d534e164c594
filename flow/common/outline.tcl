# Netlist area for the outline

source [file join [file dirname [info script]] scan.tcl]

# Return {cells macros buffers} in um2: standard cells with each flop at its
# scan twin's size, block macros other than the hardened partitions, and the
# port buffers that the floorplan adds to the ports that match
# OUTLINE_PORT_BUFFER_PORTS.
proc netlist_area { { partitions {} } } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if { $twin != "" } {
      set master [$db findMaster $twin]
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [lsearch -exact $partitions [$master getName]] >= 0 } {
      continue
    }
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }

  set buffers 0.0
  if { [info exists ::env(OUTLINE_PORT_BUFFER)] && $::env(OUTLINE_PORT_BUFFER) != "" } {
    set buffer [$db findMaster $::env(OUTLINE_PORT_BUFFER)]
    set buffer_area [expr { double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu }]
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      if { ![string match $::env(OUTLINE_PORT_BUFFER_PORTS) [$bterm getName]] } {
        continue
      }
      set buffers [expr { $buffers + $buffer_area }]
    }
  }
  return [list $cells $macros $buffers]
}

# Return the tap cells' area: an end cap at each end of every row piece,
# and about one tap for every 80 um of row, as the kit's tap rule placed them
proc tap_area { rows row_length pieces } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$db findMaster $::env(TAP_CELL_NAME)]
  set tap_area [expr { double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu }]
  return [expr { $tap_area * (2.0 * $pieces + $row_length / 80.0) }]
}

# Round up to a whole number of steps
proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}
