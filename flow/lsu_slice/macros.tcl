# Staging SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the staging SRAMs by master
set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    lappend rams $inst
  }
}
if { [llength $rams] != 2 } {
  utl::error FLW 721 "macros: [llength $rams] fakeram7_64x256 found, 2 expected"
}

# Stand both against the outer (north) edge: the low lanes' SRAM at the
# die-edge side with its pins turned east, the high lanes' at the inner side
# with its pins west, so that both face the logic between them
foreach inst $rams {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set top [expr { [$core yMax] / double($dbu) - $height }]
  set name [$inst getName]
  if { [string match "*u_stage_lo*" $name] } {
    set x [expr { [$core xMin] / double($dbu) }]
    set orientation MY
  } elseif { [string match "*u_stage_hi*" $name] } {
    set x [expr { [$core xMax] / double($dbu) - $width }]
    set orientation R0
  } else {
    utl::error FLW 722 "macros: $name is neither staging SRAM"
  }
  place_macro -macro_name $name -location [list $x $top] -orientation $orientation

  # Step down one M4 track where snapping the pins onto tracks moved the macro past the core
  if { [[$inst getBBox] yMax] > [$core yMax] } {
    set top [expr { [lindex [$inst getLocation] 1] / double($dbu) - $::env(SRAM_PIN_PITCH) }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $top] -orientation $orientation -exact
  }
  $inst setPlacementStatus FIRM
  puts "Macro: $name at [format {%.3f %.3f} $x $top] $orientation, pins on tracks"
}
