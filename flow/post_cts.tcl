# Timing repair behind the clock tree

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup and hold, buffer the ports that repair left bare, then legalize
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
