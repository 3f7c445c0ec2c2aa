# Top floorplan

source $::env(WORK_HOME)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [dict get $::floorplan halo]

# Place the lanes round the spine, the lower row mirrored to face it
dict for {name slot} [dict get $::floorplan lanes] {
  place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient]
}

# Place the banks upright in facing pairs at the centre of the spine
set master [dict get $::floorplan bank_master]
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
set slots [dict get $::floorplan macros bank]
if {[llength $banks] != [llength $slots]} {
  error "top floorplan: [llength $banks] $master for [llength $slots] slots"
}
foreach name $banks slot $slots {
  place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient]
}

# Keep cells off a halo round each block, within the core
set core [$block getCoreArea]
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Place the pins by interface, ingress west and verdicts east in the spine, register port and test south
# Each pin is as wide as its layer's wires, since the width table of M4 admits no other width
lassign [dict get $::floorplan die] die_x0 die_y0 die_x1 die_y1
foreach {edge x} [list west $die_x0 east $die_x1] {
  set layers [dict get $::floorplan pins $edge layers]
  set index 0
  foreach pin [dict get $::floorplan pins $edge pins] {
    lassign $pin name y
    set layer [lindex $layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.48 [dict get {M4 0.024 M6 0.032} $layer]] -force_to_die_boundary
    incr index
  }
}
foreach pin [dict get $::floorplan pins south pins] {
  lassign $pin name x
  place_pin -pin_name $name -layer M7 -location [list $x $die_y0] -pin_size {0.032 0.48} -force_to_die_boundary
}

# Swap in scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
