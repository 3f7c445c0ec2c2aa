# Lane power grid

source $::env(WORK_HOME)/floorplan.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with M6 as the lane's pins for the top
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Double the straps over the parser, which draws the most current
lassign [dict get $::floorplan core] core_x core_y
lassign [dict get $::floorplan parser] parser_x0 parser_y0 parser_x1 parser_y1
set columns [expr {int(($parser_x1 - $parser_x0) / 5.4)}]
set rows [expr {int(($parser_y1 - $parser_y0) / 5.4)}]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$parser_x0 - $core_x + 3.0}] -number_of_straps $columns
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$parser_y0 - $core_y + 3.213}] -number_of_straps $rows

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supply pins run on M4 and meet the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
