# Timing repair at the top after the IR ECO

set platform $::env(PLATFORM_DIR)
set margin $::env(HOLD_MARGIN)

# Read the slow and fast corners' libraries, with the lane's views from after its own ECO
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {R L SL} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach library $::env(BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $library]
  }
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]

# Time both corners on the level's own extraction
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/eco_repair.spef
  read_spef -corner SS $::env(REPORT_DIR)/eco_repair.spef
  read_spef -corner FF $::env(REPORT_DIR)/eco_repair.spef
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "%s: worst hold slack %.1f ps (FF), worst setup slack %.1f ps (SS), flow constraints" \
    $stage $hold $setup]
  return $hold
}
extract_and_report "before the repair"

# Endpoints under the margin at FF, with the setup slack through each at SS
set short {}
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set pin [get_property $path endpoint]
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -to $pin] 0] slack]
  lappend short [list [get_full_name $pin] [get_property $path slack] $setup]
}
puts "endpoints under the hold margin of $margin ps at FF: [llength $short]"

# Pins over the slew limit at SS, from the checker's report
proc slew_violations {} {
  set report $::env(REPORT_DIR)/eco_repair_slew.rpt
  report_check_types -max_slew -violators -corner SS -digits 4 > $report
  set found {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set found $pin [list $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "unread line of the slew report: $line"
    }
  }
  close $handle
  return $found
}

# Limit and slew of one pin at SS
proc pin_slew {pin_name net} {
  set report $::env(REPORT_DIR)/eco_repair_pin.rpt
  report_check_types -max_slew -net $net -corner SS -digits 4 -max_count 100 > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq $pin_name && [string is double -strict [lindex $line 1]]} {
      return [lrange $line 1 2]
    }
  }
  error "no slew of $pin_name in $report"
}
set slew_pins [slew_violations]
puts "pins over the slew limit at SS: [dict size $slew_pins]"

# Keep every placed cell where it stands, so that only the new buffers are placed
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
}]]
remove_fillers
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put a delay cell ahead of each such endpoint: a hold buffer where setup has room for it, else a small
# buffer, which delays less
set index 0
foreach endpoint $short {
  lassign $endpoint name hold setup
  set cell [expr {$setup > 60 ? "HB1xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set pin [get_pins $name]
  lappend touched [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts [format "%s: hold %.1f ps, setup %.1f ps, %s inserted" $name $hold $setup $cell]
  incr index
}
# Size up each buffer that drives such a pin until the pin is a tenth under the limit: a faster flavour of the
# same footprint first, then a stronger buffer where one fits in place. The new straps beside a long wire add
# to its load, and port buffers stand abutted in rows.
set strengths {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
set flavours {R L SL}
proc fits {inst master} {
  set box [$inst getBBox]
  set x_high [expr {[$box xMin] + [$master getWidth]}]
  foreach other [$::block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_high && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return [expr {$x_high <= [[$::block getCoreArea] xMax]}]
}
dict for {pin_name figures} $slew_pins {
  lassign $figures limit slew
  set pin [get_pins $pin_name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> strength flavour]} {
    error "$pin_name is driven by $master, which this repair does not size"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  foreach name [$inst getITerms] {
    if {[$name getNet] ne "NULL" && [[$name getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$name getNet] getName]
    }
  }
  set sized ""
  set candidates {}
  foreach faster [lrange $flavours [expr {[lsearch $flavours $flavour] + 1}] end] {
    lappend candidates BUF${strength}_ASAP7_75t_$faster
  }
  foreach stronger [lrange $strengths [expr {[lsearch $strengths $strength] + 1}] end] {
    foreach faster [lrange $flavours [lsearch $flavours $flavour] end] {
      lappend candidates BUF${stronger}_ASAP7_75t_$faster
    }
  }
  foreach name $candidates {
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL" || ![fits $inst $candidate]} continue
    replace_cell [$inst getName] $name
    lassign [pin_slew $pin_name $net] limit slew
    if {$slew <= 0.9 * $limit} {
      set sized $name
      break
    }
  }
  if {$sized eq ""} {
    error "no stronger buffer fits at [$inst getName] and brings $pin_name under its slew limit"
  }
  puts [format "%s: slew %.3f against %.3f, %s sized up to %s" $pin_name $slew $limit [$inst getName] $sized]
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the nets that lost a load or met a new pin shape again, with the new ones
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and join every supply pin
filler_placement $fillers
global_connect
check_placement

# Stop here if hold still misses, so that the final stage never starts from a failed repair
set hold [extract_and_report "after the repair"]
set slew_left [dict size [slew_violations]]
if {$hold < 0 || $slew_left} {
  puts "after the repair, hold still misses or $slew_left pins are over the slew limit"
  exit 1
}
write_db $::env(OUT_DB)
