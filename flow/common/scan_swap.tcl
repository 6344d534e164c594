# Scan flop swap

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 701 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each flop by its scan twin under the same name and place
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [is_scan_flop $master_name] || ![is_flop $master_name] } {
    continue
  }
  set twin_name [scan_twin $master_name]
  if { $twin_name == "" } {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 702 "scan swap: $twin_name is not in the libraries"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

if { [llength $refused] > 0 } {
  foreach item [lrange $refused 0 19] {
    puts "  no scan twin: $item"
  }
  utl::error FLW 703 "scan swap: [llength $refused] flops have no scan twin"
}

puts "Scan swap: $swapped flops now scan flops, scan inputs left for stitching"
