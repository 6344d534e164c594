# Scan flop names

# Return the kit's scan flop for a plain flop, or "" when the master is none.
# ASAP7 scan flops have QN only and no clear pin, so only the QN flops map.
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt] } {
    return "SDF${edge}x${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc is_scan_flop { master_name } {
  return [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master_name]
}

proc is_flop { master_name } {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]
}

# Return 1 for a synchronizer's first flop, which may not end a chain
proc is_first_stage { inst patterns } {
  foreach pattern $patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}
