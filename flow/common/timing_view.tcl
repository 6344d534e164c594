# Timing view of a block, one corner

# Load one corner's libraries only, so that no delay of the other leaks in
set corner $::env(LAYOUT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# Time a built tree with extracted parasitics, a placement with estimates
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) != "" } {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  read_spef $::env(LAYOUT_SPEF)
} else {
  read_sdc $::env(LAYOUT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(LAYOUT_LIB)
