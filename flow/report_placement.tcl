# Placement timing at the slow corner

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib [glob -nocomplain $lib_dir/fakeram*.lib] {
  read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
  read_liberty $lib
}

read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
