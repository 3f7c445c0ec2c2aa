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
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
    set_dont_touch [get_nets [$net getName]]
    continue
  }
  if {[lsearch -glob $masters TIE*] >= 0} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buffer \
    -net_name port_net
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  incr added
}
puts "port buffers added: $added"
