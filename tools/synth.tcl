# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the slow corner, every threshold, macros last
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Keep to the cells that layout uses
# DFFHQx4 has Q where its scan twin has only QN, so it cannot be swapped later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the design
# Fix every value that the language leaves open (reads past an array's end) as the design is read,
# or the equivalence checker cannot follow the choices made for them
read_rtl -top $top -undefined fixed {*}$::env(SYNTH_SOURCES)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}

# Keep registers as written
# The rtl check pairs registers by name, and a merged or inverted register breaks that pairing
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(NUM_CORES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate, even one tied open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Count the layout's 5% derate on paths between registers
set_layout_estimate -figures {derate 0.05}

# Leave out the rewrites that the equivalence checker cannot follow, which refuted the lane's netlist
synthesize -effort high -provable -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
