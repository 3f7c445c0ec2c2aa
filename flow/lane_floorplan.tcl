# Lane floorplan

source $::env(WORK_HOME)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [dict get $::floorplan halo]

# Place the SRAMs upright, pins toward the logic that drives them
set groups {context fakeram_256x128 counter fakeram_256x64}
foreach {group master} $groups {
  set slots [dict get $::floorplan macros $group]
  set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
  if {[llength $macros] != [llength $slots]} {
    error "lane floorplan: [llength $macros] $master for [llength $slots] slots"
  }
  foreach name $macros slot $slots {
    place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
      -orientation [dict get $slot orient]
  }
}

# Keep cells off a halo round each SRAM, within the core
set core [$block getCoreArea]
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Place the pins on the spine-facing edge by interface
set layer [dict get $::floorplan pins layer]
foreach group {ingress middle requests} {
  foreach pin [dict get $::floorplan pins $group] {
    lassign $pin name x
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.024 0.48} \
      -force_to_die_boundary
  }
}

# Swap in scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
