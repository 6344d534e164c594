# Top floorplan geometry

# Positions are worked in nanometres. A partition's pins lie on its own
# tracks (M3 at 9 + 36k, M5 at 3 + 48k). A copy in R0 or MX lands them on the
# top's tracks when its origin is a multiple of 144 in x; a copy mirrored
# left to right (MY, R180) when its far edge lies at 54 past a multiple of
# 144, where 54 - 9 is a multiple of 36 and 54 - 3 is a multiple of 48.

proc nm { um } {
  return [expr { round($um * 1000.0) }]
}

proc um_of { nm } {
  return [expr { $nm / 1000.0 }]
}

# Return {x_west y_south} in nm for a partition of width and height in nm
proc partition_origin { width height margin } {
  set x_west [expr { (($margin + 143) / 144) * 144 }]
  set y_south [expr { $margin + ((24 - ($margin + $height)) % 48 + 48) % 48 }]
  return [list $x_west $y_south]
}

# Return the widest channel in nm, no wider than the limit, that puts the
# east copies' far edge at 54 past a multiple of 144
proc channel_width { x_west width limit } {
  set channel $limit
  while { ($x_west + 2 * $width + $channel) % 144 != 54 } {
    incr channel -1
  }
  return $channel
}

# Return the lsu_slice master's size in nm
proc partition_size { } {
  set master [[ord::get_db] findMaster lsu_slice]
  if { $master == "NULL" } {
    utl::error FLW 731 "geometry: no lsu_slice abstract is loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set scale [expr { 1000.0 / $dbu }]
  return [list [expr { round([$master getWidth] * $scale) }] [expr { round([$master getHeight] * $scale) }]]
}

# Return the partitions' origins {x_west x_east y_south y_north} in nm for
# the block's core: west and south copies at the core's corner, east copies
# across the channel, north copies as high as the core allows
proc partition_places { } {
  set block [ord::get_db_block]
  set scale [expr { 1000.0 / [$block getDbUnitsPerMicron] }]
  set core [$block getCoreArea]
  set core_top [expr { round([$core yMax] * $scale) }]
  lassign [partition_size] width height
  lassign [partition_origin $width $height [nm $::env(OUTLINE_MARGIN)]] x_west y_south
  set x_east [expr { $x_west + $width + [channel_width $x_west $width [nm $::env(OUTLINE_CHANNEL)]] }]
  set y_north [expr { (($core_top - $height) / 48) * 48 }]
  return [list $x_west $x_east $y_south $y_north]
}

proc snap_nm { value step } {
  return [expr { (($value + $step - 1) / $step) * $step }]
}
