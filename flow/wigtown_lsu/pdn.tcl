# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 straps in the spine like the partitions, and the M8 and
# M9 mesh over the whole die, whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) \
  -spacing $::env(PDN_M5_SPACING) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked cuts to the kit's rules: V6 wants 78 nm, V8 114 nm. Two
# rows of cuts keep each stack's M6 landing under the deck's 0.64 um width,
# which full stacks under the 1.6 um M8 straps broke.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 strap pins to the M8 straps over them
define_pdn_grid -name partitions -macro -cells lsu_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# Join the SRAMs' M4 supply pins to the M5 straps over them
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} \
  -voltage_domains CORE -halo 2
add_pdn_connect -grid srams -layers {M4 M5}
