# After global placement: scan chains, then the return inputs' buffers

source [file join $::env(LAYOUT_DIR) common scan_stitch.tcl]

# Bring each return input's buffer within reach of its pin
# Global placement puts each return input's buffer beside the register bit
# that it feeds, and the pins stand in bit order high on the east edge, so a
# buffer at the strip's west end takes a wire of up to 246 um straight from
# its pin, whose slew the port's assumed driver can't hold at SS (the
# floorplan page derives the length). The buffer is the port's first cell
# and drives its one register, so it moves east along its row in the strip
# until its pin is RETURN_INPUT_REACH um away, Manhattan, and the rest of the
# run to the register becomes the buffer's own wire. Detailed placement
# legalizes it inside the strip's region with the other cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(RETURN_INPUT_REACH) * $dbu }]
set region [$block findRegion return_register]
if { $region == "NULL" } {
  utl::error FLW 792 "return inputs: no return_register region"
}
set strip_right 0
foreach box [$region getBoundaries] {
  set strip_right [expr { max($strip_right, [$box xMax]) }]
}
set moved 0
set farthest 0
set longest 0
foreach bterm [$block getBTerms] {
  if { ![string match "ret_in*" [$bterm getName]] } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 } {
    utl::error FLW 793 "return inputs: [$bterm getName] meets [llength $loads] pins, not its one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  lassign [$buffer getLocation] x y
  set rise [expr { abs($pin_y - $y) }]
  set distance [expr { abs($pin_x - $x) + $rise }]
  if { $distance <= $reach } {
    set longest [expr { max($longest, $distance) }]
    continue
  }
  set width [[$buffer getMaster] getWidth]
  set to_x [expr { min($pin_x - ($reach - $rise), $strip_right - $width) }]
  if { $to_x <= $x } {
    continue
  }
  $buffer setLocation [expr { round($to_x) }] $y
  set farthest [expr { max($farthest, $to_x - $x) }]
  set longest [expr { max($longest, abs($pin_x - $to_x) + $rise) }]
  incr moved
}
puts [format "Return inputs: %d buffers moved east, up to %.1f um, within %.1f um of their pins (reach %.1f um)" \
  $moved [expr { $farthest / double($dbu) }] [expr { $longest / double($dbu) }] $::env(RETURN_INPUT_REACH)]
