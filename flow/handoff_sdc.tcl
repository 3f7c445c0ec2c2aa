# Stand-alone hand-off constraints

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc constraints/${design}_${mode}.sdc
set signoff_library /opt/signoff/sdc.tcl

# Read the corner's libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach library [split $::env(BLOCK_LIBS)] {
  read_liberty [string map [list CORNER $corner] $library]
}

# Time the routed level behind its tree, as sign-off reads the mode
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, since the loads set after the first read are timed without them
read_spef $::env(SPEF)

# Find the registers on port paths, leaving out the hardened blocks, whose clock pins stand ahead of
# their own trees
set blocks [split [string trim $::env(BLOCKS)]]
set port_pins [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_cells [dict create]
foreach pin $port_pins {
  set cell [get_cells -of_objects $pin]
  if {[lsearch -exact $blocks [get_property $cell ref_name]] < 0} {
    dict set port_cells [get_full_name $cell] 1
  }
}

# Measure each clock's mean arrival at them, late for the -max budgets and early for the -min ones,
# because sign-off's reference pins give the derated arrival of each side. A falling-edge register
# counts from the falling edge, so its arrival is taken modulo half the period, which holds since every
# clock has an even duty cycle and a tree shorter than half its period.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      set late [expr {$late + fmod([get_property $pin arrival_max_rise], $half_period)}]
      set early [expr {$early + fmod([get_property $pin arrival_min_rise], $half_period)}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register on a port path is clocked by $name"
  }
  set arrival($name,max) [format %.1f [expr {$late / $count}]]
  set arrival($name,min) [format %.1f [expr {$early / $count}]]
  set registers($name) $count

  # Log sign-off's own reference beside it
  set reference [lindex [at_mean_arrival $name] end]
  puts [format "%s: %d port registers, mean arrival %.1f ps late and %.1f ps early; reference pin %s at %.1f and %.1f ps" \
    $name $count $arrival($name,max) $arrival($name,min) [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}

# Follow the constraints' own variables in an interpreter of their own, in which every SDC
# command is inert and at_mean_arrival gives the clock alone
set shadow [interp create]
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_clock_groups set_max_transition set_max_fanout
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  $shadow eval [list proc $command args {}]
}
$shadow eval {proc at_mean_arrival {clock} { return [list -clock $clock] }}
set references [dict create]

# Write a line, with no blank line twice
set last_blank 1
proc emit {out text} {
  global last_blank
  set blank [expr {$text eq ""}]
  if {!($blank && $last_blank)} {
    puts $out $text
  }
  set last_blank $blank
}

# Copy one constraints file with the files that it sources, and work each budget out
proc copy_constraints {path out} {
  global shadow references arrival registers corner
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set command ""
  foreach line $lines {
    append command $line
    if {![info complete "$command\n"] || [regexp {(^|[^\\])(\\\\)*\\$} $command]} {
      append command \n
      continue
    }
    set text [string trim $command]
    set command ""

    # Comments and blank lines as they are
    if {$text eq "" || [string index $text 0] eq "#"} {
      emit $out $text
      continue
    }

    # Project files in place, and no sign-off library, whose one use is worked out below
    if {[regexp {^source\s+(\S+)$} $text -> sourced]} {
      if {$sourced eq $::signoff_library} {
        continue
      }
      if {[file pathtype $sourced] ne "relative" || [string match *..* $sourced]} {
        error "$path sources $sourced, which the hand-off cannot hold"
      }
      emit $out ""
      copy_constraints $sourced $out
      emit $out ""
      continue
    }

    # Each clock reference becomes the clock and its measured arrival
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
      dict set references $variable $clock
      $shadow eval $text
      emit $out "# $clock reaches its $registers($clock) port registers at $corner $arrival($clock,max) ps after its source on average, late, and $arrival($clock,min) ps early."
      emit $out "# Each -max delay below adds the late figure to an input's budget or takes it from an output's, and each -min delay the early one."
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $text \
          -> delay_command variable side budget objects]} {
      if {![dict exists $references $variable]} {
        error "$path: $variable is no clock reference in '$text'"
      }
      set clock [dict get $references $variable]
      set value [$shadow eval [list expr "double($budget)"]]
      if {$delay_command eq "set_input_delay"} {
        set delay [expr {$value + $arrival($clock,$side)}]
      } else {
        set delay [expr {$value - $arrival($clock,$side)}]
      }
      emit $out "$delay_command -clock $clock -$side [format %.1f $delay] $objects"
      continue
    }
    dict for {variable clock} $references {
      if {[regexp [string cat {\$\{?} $variable {\M}] $text]} {
        error "$path: a clock reference is used outside a port delay in '$text'"
      }
    }

    # Every other command as written, followed in the shadow interpreter
    $shadow eval $text
    emit $out $text
  }
}

# Write the mode's constraints for this corner
set out [open $::env(OUT) w]
puts $out "# $design constraints, $mode mode, $corner corner"
puts $out "# Written by flow/handoff_sdc.tcl from $source_sdc and the routed layout"
copy_constraints $source_sdc $out
emit $out ""
emit $out "# Clock tree"
emit $out "# The budgets count from the routed tree's arrivals, so the tree is timed as routed"
emit $out {set_propagated_clock [all_clocks]}
close $out
puts "wrote $::env(OUT)"
