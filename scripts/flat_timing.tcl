# Flat timing of the top with its lanes

set mode $::env(MODE)
set corner $::env(CORNER)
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

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the parasitics again, because a load that the SDC sets after the first read is timed
# without them until then
read_parasitics

# Start the report
set out [open $report w]
puts $out "session mode $mode corner $corner"
puts $out "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
puts $out "nets [llength [get_nets -hierarchical *]]"
foreach lane $lanes {
  puts $out "lane $lane cells [llength [get_cells $lane/*]]"
}
close $out

proc append_report {command} {
  set out [open $::report a]
  puts $out "begin $command"
  with_output_to_variable text $command
  puts $out [string trimright $text]
  puts $out "end"
  close $out
}

# Report totals and the worst endpoints
append_report {report_parasitic_annotation}
append_report {report_worst_slack -max -digits 2}
append_report {report_tns -max -digits 2}
append_report {report_worst_slack -min -digits 2}
append_report {report_tns -min -digits 2}
append_report {report_checks -path_delay max -group_path_count 10 -format end -digits 2}
append_report {report_checks -path_delay min -group_path_count 10 -format end -digits 2}
append_report {report_checks -path_delay max -sort_by_slack -digits 2 -fields {fanout capacitance slew}}
append_report {report_checks -path_delay min -sort_by_slack -digits 2 -fields {fanout capacitance slew}}

# Report the worst paths across each lane's boundary
foreach lane $lanes {
  foreach side {max min} {
    append_report "report_checks -path_delay $side -through \[get_pins $lane/*\] -digits 2"
  }
}

# Compare the case values at each lane's pins with the lane's own constraints, at the first
# cell that each pin drives, since a hierarchical pin holds no value
set out [open $report a]
foreach {port wanted} $::env(LANE_CASES) {
  foreach lane $lanes {
    set loads [get_pins -of_objects [get_nets $lane/$port] -filter "is_hierarchical == 0 && direction == input"]
    set value [expr {[llength $loads] ? [sta::pin_sim_logic_value [lindex $loads 0]] : "none"}]
    puts $out "case $lane/$port $value wanted $wanted"
  }
}
close $out

# Record the clock latency at every register and macro clock pin, each at the edge that
# clocks it, with the edge's time taken off. Clock gates are left out, since they are no
# sinks of the tree.
proc latency {name edge pin} {
  set mark [expr {$edge eq "rise" ? {\^} : {v}}]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($name $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set offset [sta::time_sta_ui [lindex [[lindex [get_clocks $name] 0] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {$early ne "---"} {
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return {}
}

set out [open $report a]
puts $out "begin arrivals"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
        continue
      }
      set times [latency $name $edge $pin]
      if {[llength $times]} {
        puts $out "arrival $name $edge register [get_full_name $pin] [format %.3f [lindex $times 0]] [format %.3f [lindex $times 1]]"
      } else {
        puts $out "unclocked $name register [get_full_name $pin]"
      }
    }
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ $::env(MACROS)"] {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      set times [latency [get_name $clock] rise $pin]
      if {[llength $times]} {
        puts $out "arrival [get_name $clock] rise macro [get_full_name $pin] [format %.3f [lindex $times 0]] [format %.3f [lindex $times 1]]"
      }
    }
  }
}
puts $out "end"

# Count registers that no clock reaches
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    puts $out "no clock [get_full_name $pin]"
  }
}
puts $out "session complete"
close $out
