# IR ECO of a routed level

set platform $::env(PLATFORM_DIR)

# Read the slow corner's libraries, the routed level and its constraints
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach library $::env(BLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Report setup slack at SS on the level's own extraction, as a guide only, since sign-off times every mode
# and hold at FF
proc report_slack {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/ir_eco.spef
  read_spef $::env(REPORT_DIR)/ir_eco.spef
  puts [format "%s: worst setup slack %.1f ps (SS, flow constraints)" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
report_slack "before the ECO"

# Straps of a net on a vertical layer, as {centre low high}
proc vertical_straps {net layer} {
  set found {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDY] < [$box getDX]} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $found
}

# Keep every supply shape, so that the ECO's own can be told apart later
set old_shapes [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      dict set old_shapes $box 1
    }
  }
}

# Strap pair of the standard cell grid (flow/lane_pdn.tcl, flow/top_pdn.tcl)
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# Find the row ends that lie more than half a strap pitch from the nearest M5 strap of either net.
# No cell in open rows is farther than that from a strap, but a row cut by a macro's halo can run on for
# up to a whole pitch past its last strap, and the cells at its end draw their current along the rails.
set reach [expr {$strap_pitch / 2 * $dbu}]
set straps [list [vertical_straps VDD M5] [vertical_straps VSS M5]]
set ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {side x} [list west [$box xMin] east [$box xMax]] {
    set worst 0
    foreach net_straps $straps {
      set nearest 1e12
      foreach strap $net_straps {
        lassign $strap centre low high
        if {$low >= [$box yMax] || $high <= [$box yMin] || $centre < [$box xMin] || $centre > [$box xMax]} continue
        set nearest [expr {min($nearest, abs($centre - $x))}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
    if {$worst > $reach} {
      dict lappend ends "$side $x" [list [$box yMin] [$box yMax]]
    }
  }
}

# Join the ends on each side into runs of abutting rows
set runs {}
dict for {key spans} $ends {
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] run_low run_high
  foreach span [lrange $spans 1 end] {
    lassign $span low high
    if {$low != $run_high} {
      lappend runs [list {*}$key $run_low $run_high]
      set run_low $low
    }
    set run_high $high
  }
  lappend runs [list {*}$key $run_low $run_high]
}

# Strap pairs to add to the ECO's grid, by the offset of the ground strap from the core on the grid's raster,
# each with the spans over which it is wanted
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name ireco -voltage_domains CORE
set core_x [expr {double([$core xMin]) / $dbu}]
set wanted_pairs [dict create]
proc add_pair {offset low high} {
  dict lappend ::wanted_pairs [format %.3f $offset] [list $low $high]
}

# Put a pair just inside each run of row ends, over those rows only
set inset 0.3
foreach run $runs {
  lassign $run side x low high
  set x [expr {double($x) / $dbu}]
  if {$side eq "east"} {
    set wanted [expr {$x - $inset - $pair_width + $strap_width / 2 - $core_x - $strap_offset}]
    set steps [expr {floor($wanted / $site_width + 1e-6)}]
  } else {
    set wanted [expr {$x + $inset + $strap_width / 2 - $core_x - $strap_offset}]
    set steps [expr {ceil($wanted / $site_width - 1e-6)}]
  }
  set offset [expr {$strap_offset + $steps * $site_width}]
  puts "M5 strap pair at [format %.3f [expr {$core_x + $offset}]] um by the $side row ends from\
    [microns $low] to [microns $high] um"
  add_pair $offset $low $high
}

# Over each SRAM, add a pair midway between each two pairs that stand a whole pitch apart. An SRAM's supply
# pins run across it on M4 and draw its current only where an M5 strap crosses them, so once the rows are
# fed the SRAMs are the next points to drop, and twice the straps halve their share.
set grid_pairs {}
set ground_straps [vertical_straps VSS M5]
foreach strap [vertical_straps VDD M5] {
  lassign $strap centre low high
  if {[lsearch -integer -index 0 $ground_straps [expr {$centre - round(($strap_width + $strap_spacing) * $dbu)}]] >= 0} {
    lappend grid_pairs $strap
  }
}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {"M4" ni $supply_layers} continue
  set box [$inst getBBox]
  set over {}
  foreach strap $grid_pairs {
    lassign $strap centre low high
    if {$centre > [$box xMin] && $centre < [$box xMax] && $low < [$box yMax] && $high > [$box yMin]} {
      lappend over $centre
    }
  }
  set over [lsort -integer -unique $over]
  set added 0
  foreach left [lrange $over 0 end-1] right [lrange $over 1 end] {
    if {$right - $left < 0.75 * $strap_pitch * $dbu} continue
    set ground [expr {($left + $right) / 2.0 / $dbu - $strap_width - $strap_spacing - $core_x}]
    set offset [expr {$strap_offset + round(($ground - $strap_offset) / $site_width) * $site_width}]
    add_pair $offset [$box yMin] [$box yMax]
    incr added
  }
  if {$added} {
    lappend memories "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
    puts "M5 strap pairs over [$inst getName]: $added added between [llength $over]"
  }
}
if {[llength $memories]} {
  define_pdn_grid -name ireco_memories -voltage_domains CORE -macro -instances $memories
  add_pdn_connect -grid ireco_memories -layers {M4 M5}
}

# Draw each pair over its spans only. Blockages on M2 to M5 beside the pair keep it and its vias out of the
# rest of its column.
set blockages {}
dict for {offset spans} $wanted_pairs {
  add_pdn_stripe -grid ireco -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $offset -number_of_straps 1
  set window_low [expr {round(($core_x + $offset - 1.0) * $dbu)}]
  set window_high [expr {round(($core_x + $offset + $pair_width + 1.0) * $dbu)}]
  set free [$core yMin]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core yMax] [$core yMax]]]] {
    lassign $span low high
    if {$low > $free} {
      foreach layer {M2 M3 M4 M5} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $window_low $free \
          $window_high $low]
      }
    }
    set free [expr {max($free, $high)}]
  }
}
add_pdn_connect -grid ireco -layers {M2 M5}
add_pdn_connect -grid ireco -layers {M5 M6}

# Hardened blocks: block masters with supply pins on M6, which the top joins from M7
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6" && $inst ni $blocks} {
          lappend blocks $inst
        }
      }
    }
  }
}

# Over the hardened blocks, add an M7 strap midway between each two of the top's own, so that every M6 pin
# strap of a block meets twice as many M7 straps and vias. The pattern is the top's, shifted by a quarter
# pitch with its nets swapped. Blockages on M7 keep it off the rest of the die.
if {[llength $blocks]} {
  set pitch 10.8
  set width 0.544
  set own [lsort -integer -index 0 [concat [vertical_straps VSS M7] [vertical_straps VDD M7]]]
  set first [expr {double([lindex $own 0 0]) / $dbu - $core_x}]
  set offset [expr {fmod($first + $pitch / 4, $pitch)}]
  set first_net [expr {[lindex $own 0 0] in [lmap strap [vertical_straps VSS M7] {lindex $strap 0}] \
    ? "POWER" : "GROUND"}]
  puts "M7 straps over [llength $blocks] blocks from [format %.3f [expr {$core_x + $offset}]] um,\
    pitch $pitch um, first net [expr {$first_net eq "POWER" ? "VDD" : "VSS"}]"
  add_pdn_stripe -grid ireco -layer M7 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset [format %.3f $offset] -starts_with $first_net

  # The middle of each block's M6 pin straps, which the next step serves on its own, so keep this pattern
  # a little way off it
  set middles {}
  foreach inst $blocks {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend middles [list $inst $middle]
    set window [expr {round(1.2 * $dbu)}]
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer M7] [expr {$middle - $window}] \
      [$box yMin] [expr {$middle + $window}] [$box yMax]]
  }

  # Cut the core into bands at every block edge and block M7 wherever no block lies under a band
  set edges [list [$core yMin] [$core yMax]]
  foreach inst $blocks {
    lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
  set edges [lsort -integer -unique $edges]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach inst $blocks {
      set box [$inst getBBox]
      if {[$box yMin] <= $low && [$box yMax] >= $high} {
        lappend covered [list [$box xMin] [$box xMax]]
      }
    }
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $covered] {
      if {[lindex $span 0] > $x} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer M7] $x $low [lindex $span 0] $high]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$core xMax]} {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer M7] $x $low [$core xMax] $high]
    }
  }
  add_pdn_connect -grid ireco -layers {M7 M8}

  # Join the new straps to the blocks' M6 pins with the base grid's cut pitch
  define_pdn_grid -name ireco_blocks -voltage_domains CORE -macro \
    -cells [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]]
  add_pdn_connect -grid ireco_blocks -layers {M6 M7} -cut_pitch 0.078
}

pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# The top's drop analysis counts a block's current at the middle of each of its M6 pin straps, so the drop at
# a block is mostly the pin strap's own resistance from its middle to the nearest M7 strap of its net. Put an
# M7 strap of each net beside the middle of every block, where that net has none within the reach below.
if {[llength $blocks]} {
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name ireco_middles -voltage_domains CORE
  set blockages {}
  set reach [expr {round(0.8 * $dbu)}]
  set gap 0.3
  foreach entry $middles {
    lassign $entry inst middle
    set box [$inst getBBox]
    foreach net {VSS VDD} side {-1 1} {
      set nearest ""
      foreach strap [vertical_straps $net M7] {
        lassign $strap centre low high
        if {$low < [$box yMax] && $high > [$box yMin] &&
            ($nearest eq "" || abs($centre - $middle) < abs($nearest - $middle))} {
          set nearest $centre
        }
      }
      if {$nearest ne "" && abs($nearest - $middle) <= $reach} continue
      set centre [expr {$middle / double($dbu) + $side * ($width + $gap) / 2}]
      puts "M7 $net strap at [format %.3f $centre] um by the middle of [$inst getName],\
        [expr {$nearest eq "" ? "none" : "[microns [expr {abs($nearest - $middle)}]] um"}] before"
      add_pdn_stripe -grid ireco_middles -layer M7 -width $width -pitch $pitch -nets $net \
        -offset [format %.3f [expr {$centre - $core_x}]] -number_of_straps 1
      set window_low [expr {round(($centre - 1.0) * $dbu)}]
      set window_high [expr {round(($centre + 1.0) * $dbu)}]
      foreach {bottom top} [list [$core yMin] [$box yMin] [$box yMax] [$core yMax]] {
        if {$top > $bottom} {
          lappend blockages [odb::dbObstruction_create $block [$tech findLayer M7] $window_low $bottom \
            $window_high $top]
        }
      }
    }
  }
  add_pdn_connect -grid ireco_middles -layers {M7 M8}
  define_pdn_grid -name ireco_blocks -voltage_domains CORE -macro \
    -cells [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]]
  add_pdn_connect -grid ireco_blocks -layers {M6 M7} -cut_pitch 0.078
  pdngen
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Collect the ECO's supply shapes by layer, each grown by its layer's spacing
set new_shapes [dict create]
set added [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[dict exists $old_shapes $box]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        dict incr added "via [[lindex $layers 0] getName]-[[lindex $layers 1] getName]"
      } else {
        set layers [list [$box getTechLayer]]
        dict incr added "strap [[$box getTechLayer] getName]"
      }
      foreach layer $layers {
        set grow [$layer getSpacing]
        set shape [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
          [expr {[$box yMax] + $grow}]]
        for {set column [expr {[lindex $shape 0] / $dbu}]} {$column <= [lindex $shape 2] / $dbu} {incr column} {
          dict lappend new_shapes "[$layer getName] $column" $shape
        }
      }
    }
  }
}
puts "added supply shapes: $added"

# Find the signal nets whose wires or vias come within spacing of the new shapes
# The shapes are kept in columns of one micron, so that each wire is compared only with its neighbours
proc overlaps {layer x0 y0 x1 y1} {
  for {set column [expr {$x0 / $::dbu}]} {$column <= $x1 / $::dbu} {incr column} {
    if {![dict exists $::new_shapes "$layer $column"]} continue
    foreach shape [dict get $::new_shapes "$layer $column"] {
      lassign $shape a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
        return 1
      }
    }
  }
  return 0
}
set touched [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[overlaps $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        dict set touched $net 1
        break
      }
    }
    if {[dict exists $touched $net]} break
  }
}
puts "signal nets crossed by the new straps and vias: [dict size $touched]"

# Strap pairs on M5 after the new ones, as {centre low high}
set pairs {}
set ground_straps [vertical_straps VSS M5]
foreach strap [vertical_straps VDD M5] {
  lassign $strap centre low high
  set ground [expr {$centre - round(($strap_width + $strap_spacing) * $dbu)}]
  if {[lsearch -integer -index 0 $ground_straps $ground] >= 0} {
    lappend pairs [list [expr {($centre + $ground) / 2}] $low $high]
  }
}

# Route again only what the ECO touches, with the flow's layers
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers
global_route -start_incremental

# Clock tree buffers without a strap pair over them
proc has_pair {centres middle width} {
  set free [expr {($width - round($::pair_width * $::dbu)) / 2}]
  foreach centre $centres {
    if {abs($centre - $middle) <= $free} {
      return 1
    }
  }
  return 0
}
proc pairs_over {low high} {
  set centres {}
  foreach pair $::pairs {
    lassign $pair centre pair_low pair_high
    if {$pair_low < $high && $pair_high > $low} {
      lappend centres $centre
    }
  }
  return $centres
}
set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![has_pair [pairs_over [$box yMin] [$box yMax]] $middle [$box getDX]]} {
        lappend candidates $inst
      }
    }
  }
}

# Rows by their lower edge, and the cells that stand in each
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getOrient]]
  set row_height [$box getDY]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax] $inst]
  }
}

# Move each of them to the nearest free place in its own row or the two rows either side where a strap pair
# stands over its middle. Its current then goes up the pair's via stack instead of along the rails. Moves stay
# within half a strap pitch across, so the clock wires change by a few microns. A level run with
# MOVE_CLOCK_BUFFERS=0 keeps its tree as the flow built it.
set site [expr {round($site_width * $dbu)}]
set reach [expr {round($strap_pitch * $dbu)}]
set moved {}
set crowded {}
set movable [expr {$::env(MOVE_CLOCK_BUFFERS) ? $candidates : {}}]
foreach inst $movable {
  set box [$inst getBBox]
  set width [$box getDX]
  set best ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set y [expr {[$box yMin] + $step * $row_height}]
    if {![dict exists $rows $y]} continue
    foreach centre [pairs_over $y [expr {$y + $row_height}]] {
      foreach segment [dict get $rows $y] {
        lassign $segment row_low row_high origin orient
        set x [expr {$origin + round(double($centre - $width / 2 - $origin) / $site) * $site}]
        set cost [expr {abs($x - [$box xMin]) + abs($step) * $row_height}]
        if {$x < $row_low || $x + $width > $row_high || abs($x - [$box xMin]) > $reach} continue
        if {![has_pair [list $centre] [expr {$x + $width / 2}] $width]} continue
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        set clear 1
        foreach cell [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          lassign $cell cell_low cell_high other
          if {$other ne $inst && $cell_low < $x + $width && $cell_high > $x} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $x $y $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    lappend crowded $inst
    continue
  }
  lassign $best cost x y orient
  set old_y [$box yMin]
  dict set taken $old_y [lsearch -all -inline -not -index 2 [dict get $taken $old_y] $inst]
  dict lappend taken $y [list $x [expr {$x + $width}] $inst]
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [$iterm getNet] 1
    }
  }
}

# Where no place is free, or the level keeps its clock tree, the buffer stays where it is. Pushing its neighbours aside would move cells that
# the frozen placement keeps, under names that change with every build.
set covered 0
foreach inst $candidates {
  set box [$inst getBBox]
  incr covered [has_pair [pairs_over [$box yMin] [$box yMax]] [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDX]]
}
puts "clock buffers without a strap pair over them: [llength $candidates]; moved into free places: [llength $moved],\
  left in place for want of room: [llength $crowded], kept with the clock tree: [expr {[llength $candidates] - [llength $movable]}];\
  $covered now have a pair"

# Remove the wires of every touched net and route them again
dict for {net unused} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/ir_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again with the masters that filled them before, and join every supply pin
filler_placement $fillers
global_connect
check_placement

report_slack "after the ECO"
write_db $::env(OUT_DB)
