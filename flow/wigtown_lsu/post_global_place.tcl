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
source [file join $::env(LAYOUT_DIR) wigtown_lsu return_inputs.tcl]
lassign [reach_return_inputs] moved farthest longest
puts [format "Return inputs: %d buffers moved east, up to %.1f um, within %.1f um of their pins (reach %.1f um)" \
  $moved $farthest $longest $::env(RETURN_INPUT_REACH)]
