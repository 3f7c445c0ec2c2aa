# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain rising-edge flop by its scan twin
# The TAP stays off the chains, and flops with an asynchronous reset have no scan twin
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} continue
  set name [$inst getName]
  if {[string match u_tap.* $name]} continue

  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set scan [odb::dbInst_create $block $twin ${name}__scan]
  $scan setLocation {*}[$inst getLocation]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
