# Scan enable buffer tree

# Time scan_en and test_mode as ordinary inputs for the first repair, so that
# their nets, which reach every flop and clock gate, get buffer trees. The
# case analysis of the constraints holds them constant in every later repair,
# which then leaves these trees as they are.
unset_case_analysis [get_ports {scan_en test_mode}]
