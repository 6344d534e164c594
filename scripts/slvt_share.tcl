# SLVT share of a level's netlist

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc slvt_share {} {
  set netlist [setting SLVT_NETLIST]
  set top [setting SLVT_TOP]
  set limit [setting SLVT_LIMIT]
  set black_boxes {}
  if { [info exists ::env(SLVT_BLACK_BOXES)] } {
    set black_boxes $::env(SLVT_BLACK_BOXES)
  }
  if { ![file readable $netlist] } {
    error "$netlist is missing"
  }

  # Read every threshold voltage at one corner, which is enough to name the cells
  set nldm [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
    SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
  foreach group $groups {
    foreach vt {LVT RVT SLVT} {
      read_liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach memory {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_liberty $nldm/$memory.lib
  }

  read_verilog $netlist
  link_design $top

  # Count the standard cells by threshold voltage
  # Taps, fill and decaps are left out. Any other cell that no library
  # describes must be one of the named black boxes.
  set counts [dict create R 0 L 0 SL 0]
  set others {}
  foreach instance [get_cells -hierarchical *] {
    if { [get_property $instance is_hierarchical] } {
      continue
    }
    set master [get_property $instance ref_name]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      continue
    }
    if { ![llength [get_lib_cells -quiet */$master]] && $master ni $black_boxes } {
      error "$master ([get_full_name $instance]) is in no library"
    }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] } {
      dict incr counts $flavor
    } else {
      dict incr others $master
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if { !$total } {
    error "$netlist has no standard cells"
  }
  set share [expr { 100.0 * [dict get $counts SL] / $total }]
  puts "slvt share: $top, $netlist"
  puts [format "  RVT %d, LVT %d, SLVT %d of %d standard cells" \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $total]
  dict for {master count} $others {
    puts "  not counted: $count $master"
  }
  puts [format "  SLVT share %.2f%%, limit %.2f%%" $share $limit]
  return [expr { $share <= $limit }]
}

if { [catch slvt_share passed] } {
  puts "Error: $passed"
  puts "SLVT SHARE FAIL"
  exit 1
}
if { !$passed } {
  puts "SLVT SHARE FAIL"
  exit 1
}
puts "SLVT SHARE PASS"
