# Port buffers

# Buffer every switching port that repair has left wired straight to logic, and keep that net as it is,
# because each port must meet a buffer of its own
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]

# A port's buffer must stand at its pin, or the outside driver sees the whole wire. An input's buffer
# drives that wire into the core, so it is a strong one.
set near [expr {10 * $dbu}]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
    lassign [[lindex $iterms 0] getAvgXY] found load_x load_y
    if {abs($load_x - $pin_x) + abs($load_y - $pin_y) <= $near} {
      set_dont_touch [get_nets [$net getName]]
      continue
    }
  }
  if {[lsearch -glob $masters TIE*] >= 0} continue
  set cell [expr {[$bterm getIoType] eq "INPUT" ? "BUFx4f_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_R"}]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer \
    -net_name port_net -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  incr added
}
puts "port buffers added: $added"
