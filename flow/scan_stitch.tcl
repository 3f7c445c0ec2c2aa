# Scan chain stitching

source $::env(WORK_HOME)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Return the net on a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Group the scan flops by the clock port that reaches them
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}

# Refuse scan flops on a clock that has no chains
set chained [lmap chain_set [dict get $::floorplan chains] {lindex $chain_set 0}]
dict for {clock members} $domains {
  if {$clock ni $chained} { error "scan stitch: [llength $members] scan flops on '$clock', which has no chains" }
}

# Order each clock's flops along rows of 10 um, turning at each end, and cut the order into chains
set band [expr {10.0 * $dbu}]
foreach chain_set [dict get $::floorplan chains] {
  lassign $chain_set clock count first
  if {![dict exists $domains $clock]} { error "scan stitch: no scan flops on $clock" }
  set placed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend placed [list $row $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  puts "Stitching [llength $ordered] flops on $clock into $count chains of up to $length"

  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set port [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_out"]
        $output connect $previous
      }
    }

    # Take the scan output off its tie cell and onto the last flop
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $out_port connect $previous
  }
}
