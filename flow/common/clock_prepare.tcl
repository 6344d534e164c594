# Clock tree preparation

# Estimate clock wires on M5, which the tree's trunks take, instead of the
# platform's far more resistive default
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers that they exchange data with. clock_attach.tcl hangs
# each pin on the register tree's nearest leaf once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "fake*" [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [lsearch -exact {clk wclk rclk} $pin] < 0 || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock preparation: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
