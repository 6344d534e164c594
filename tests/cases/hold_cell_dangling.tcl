# Database with one hold cell cut off from its load

read_db $::env(HOLD_CASE_ODB)
set block [ord::get_db_block]

# Disconnect the output of the first hold cell
set cut ""
foreach instance [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$instance getName]] } {
    set cut $instance
    break
  }
}
if { $cut eq "" } {
  puts "hold cell case: no hold cell in $::env(HOLD_CASE_ODB)"
  exit 1
}
foreach iterm [$cut getITerms] {
  if { [$iterm isOutputSignal] } {
    $iterm disconnect
  }
}
puts "hold cell case: [$cut getName] disconnected from its load"

write_db $::env(HOLD_CASE_OUTPUT)
