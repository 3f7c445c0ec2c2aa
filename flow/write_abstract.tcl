# Timing views and LEF, one corner a session

# Read the corner's libraries
set corner $::env(CORNER)
set design $::env(DESIGN)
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

# Time the routed level on its extracted wires, behind its clock tree
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_views.sdc
set_propagated_clock [all_clocks]

# Leave the source latency to the tree above
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
