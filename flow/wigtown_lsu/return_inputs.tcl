# Return input buffers within reach of their pins

# Move each return input's buffer that stands farther than RETURN_INPUT_REACH
# um from its pin (Manhattan) east along its row until it stands at that
# reach less margin um, inside the return register's strip. Return the number
# moved, the farthest move and the longest distance left, in um. With move 0,
# only count the buffers that would move.
proc reach_return_inputs { { move 1 } { margin 0 } } {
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
    set to_x [expr { min($pin_x - ($reach - $margin * $dbu - $rise), $strip_right - $width) }]
    if { $to_x <= $x } {
      set longest [expr { max($longest, $distance) }]
      continue
    }
    if { $move } {
      $buffer setLocation [expr { round($to_x) }] $y
    }
    set farthest [expr { max($farthest, $to_x - $x) }]
    set longest [expr { max($longest, abs($pin_x - $to_x) + $rise) }]
    incr moved
  }
  return [list $moved [expr { $farthest / double($dbu) }] [expr { $longest / double($dbu) }]]
}
