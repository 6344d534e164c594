# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Return the offset that puts the gap of a VSS and VDD strap pair on a given
# line. The grid step centres each pair's VSS strap on the offset.
proc pair_offset { line width spacing pitch } {
  set offset [expr { $line - ($width + $spacing) / 2.0 }]
  return [expr { $offset - $pitch * floor($offset / $pitch) }]
}

# Rails, and the M8 and M9 mesh over the die, whose M9 straps are the
# supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset 0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset 0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Lay the band's M5 straps at twice the partitions' pitch in the west, since
# each strap column stacks vias from the rails at every row, which the
# band's east-west wires on M2 and M4 must pass near the west pins. Lay them
# at the partitions' pitch in the east, where the SRAMs and their clock
# buffers end rows, since an M1 rail has 70 ohm/um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set east_from [expr { $::env(PDN_M5_EAST_FROM) - [$core xMin] / double($dbu) }]
set core_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET) \
  -number_of_straps [expr { int(ceil(($east_from - $::env(PDN_M5_OFFSET)) / $::env(PDN_M5_PITCH))) }]
set east [expr { $::env(PDN_M5_EAST_OFFSET) + $::env(PDN_M5_EAST_PITCH) \
  * ceil(($east_from - $::env(PDN_M5_EAST_OFFSET)) / $::env(PDN_M5_EAST_PITCH)) }]
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_EAST_PITCH) -offset $east \
  -number_of_straps [expr { int(floor(($core_width - $east) / $::env(PDN_M5_EAST_PITCH))) + 1 }]

# Stack M5 to M8 in a few rows of cuts only. A stack's M6 and M7 landings
# then stay under the 0.64 um limit on M6 and take few signal tracks. V6
# and V7 cuts stand 78 nm apart, V8 cuts 114 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_BAND_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M8 over the partitions, joined to their M5 strap pins
define_pdn_grid -name partitions -macro -cells lsu_slice -voltage_domains CORE -halo 0
set height [expr { [[[$block findInst u_slice_nw] getMaster] getHeight] / double($dbu) }]
set middle [expr { $height / 2.0 }]
set width $::env(PDN_M8_WIDTH)
set spacing $::env(PDN_M8_SPACING)
set pitch $::env(PDN_PIN_M8_PITCH)

# Sign-off draws a partition's current at the middle of each pin strap, so
# narrow strap pairs gather stacks there, VSS and VDD either side of the
# middle, and the wide straps keep their spacing from them
set narrow $::env(PDN_PIN_M8_WIDTH)
set gap $::env(PDN_PIN_M8_SPACING)
set pairs $::env(PDN_PIN_M8_PAIRS)
set half_span [expr { ($pairs - 0.5) * ($narrow + $gap) + $narrow / 2.0 }]
add_pdn_stripe -grid partitions -layer M8 -width $narrow -spacing $gap \
  -pitch [expr { 2 * ($narrow + $gap) }] -number_of_straps $pairs \
  -offset [expr { $middle - ($pairs - 0.5) * ($narrow + $gap) }]

# Lay the wide pairs below and above them. They stand one M8 track more
# than their spacing from the narrow pairs, since the grid step drops a
# wide strap that stands exactly at the spacing.
set clear [expr { $spacing + 0.08 }]
set lowest [expr { $middle - $half_span - $clear - 1.5 * $width - $spacing }]
set below [expr { int(floor(($lowest - $width / 2.0) / $pitch)) + 1 }]
add_pdn_stripe -grid partitions -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -number_of_straps $below -offset [expr { $lowest - ($below - 1) * $pitch }]
set upper [expr { $middle + $half_span + $clear + $width / 2.0 }]
set above [expr { int(floor(($height - $upper - 1.5 * $width - $spacing) / $pitch)) + 1 }]
add_pdn_stripe -grid partitions -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -number_of_straps $above -offset $upper
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(PDN_PIN_STACK_ROWS)
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# Cross each SRAM's M4 supply pins with M5 strap pairs of its own, one pair
# over the pins' midpoints, where sign-off draws the macro's current, and
# join them to the M8 straps that cross the macro
foreach cell {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} {
  set macro_width [expr { [[[ord::get_db] findMaster $cell] getWidth] / double($dbu) }]
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE -halo $::env(PDN_SRAM_HALO)
  set pitch [dict get $::env(PDN_SRAM_M5_PITCH) $cell]
  add_pdn_stripe -grid $cell -layer M5 -width $::env(PDN_SRAM_M5_WIDTH) -spacing $::env(PDN_SRAM_M5_SPACING) \
    -pitch $pitch -offset [pair_offset [expr { $macro_width / 2.0 }] \
    $::env(PDN_SRAM_M5_WIDTH) $::env(PDN_SRAM_M5_SPACING) $pitch]
  add_pdn_connect -grid $cell -layers {M4 M5}
  add_pdn_connect -grid $cell -layers {M5 M8} -cut_pitch 0.078 \
    -max_rows [dict get $::env(PDN_SRAM_STACK_ROWS) $cell]
}
