# Lane abstract, one corner a session

set corner $::env(CORNER)
set flavor [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${flavor}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${flavor}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(DATABASE)
read_sdc constraints/hfc_lane_views.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Leave the source latency to the top's tree
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(OUT)/hfc_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/hfc_lane.lef
