# Top power grid

source $::env(WORK_HOME)/floorplan.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die, onto the lanes' M6 pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 and M9 in VDD and VSS pairs on a 5 um pitch, a pair centred on each bump row and column,
# so every 20 um pad covers four straps of its own net
lassign [dict get $::floorplan core] core_x core_y
set bump [lindex [dict get $::floorplan bumps] 0]
set pitch [dict get $::floorplan bump_straps pitch]
set width [dict get $::floorplan bump_straps width]
set spacing [expr {$pitch / 2 - $width}]
set offset_x [expr {fmod([dict get $bump x] - $pitch / 4 - $core_x + 10 * $pitch, $pitch)}]
set offset_y [expr {fmod([dict get $bump y] - $pitch / 4 - $core_y + 10 * $pitch, $pitch)}]
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset_y -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset_x -starts_with POWER

# Vias, spaced apart where the stock arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes join from M7 down to their M6 pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells hfc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Bank supply pins run on M4 and meet the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells [dict get $::floorplan bank_master] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
