# Power of the top with its lanes from simulated activity

set report $::env(REPORT)

# Read the corner's libraries
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# Link the top over the lane's netlist
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hfc_top
set lanes [lsort [lmap cell [get_cells -filter "ref_name == hfc_lane"] { get_full_name $cell }]]

# Read the parasitics of the top and of each lane copy
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
read_parasitics

# Time the functional mode with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Annotate the simulated activity
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)

# Report activity, total power and the SRAMs' own share
set macros [get_cells -hierarchical -filter "ref_name =~ $::env(MACROS)"]
set out [open $report w]
puts $out "session activity $::env(ACTIVITY)"
puts $out "lanes $lanes"
puts $out "macros [llength $macros]"
foreach {name command} {
  annotation {report_activity_annotation}
  total {report_power -digits 6}
  macros {report_power -digits 6 -instances $macros}
} {
  with_output_to_variable text $command
  puts $out "begin $name"
  puts $out [string trimright $text]
  puts $out "end"
}
puts $out "session complete"
close $out
