# stitch the scan flops into SCAN_CHAINS chains by location, chain k from port SCAN_IN[SCAN_FIRST + k] to SCAN_OUT[SCAN_FIRST + k]
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
lassign [list $::env(SCAN_IN) $::env(SCAN_OUT) $::env(SCAN_FIRST)] in_port out_port first_bit

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops, north to south
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set total [llength $flops]
if {$total < $chains} { utl::error FLW 901 "scan stitch: $total scan flops for $chains chains" }

# chains by the height of their scan_in pins, north first
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set scan_in [$block findBTerm "$in_port\[$bit\]"]
  set scan_out [$block findBTerm "$out_port\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 902 "scan stitch: no port $in_port\[$bit\] or $out_port\[$bit\]" }
  lappend ports [list $chain [[$scan_in getBBox] yMin] $scan_in $scan_out]
}
set ports [lsort -integer -decreasing -index 1 $ports]

set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
set index 0
foreach port $ports {
  lassign $port chain pin_y scan_in scan_out
  set bit [expr {$first_bit + $chain}]
  set length [expr {$total / $chains + ($index < $total % $chains ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # out along the upper half of the band from the west, back along the lower half, so both ends lie on the pin edge
  set half [expr {$length / 2}]
  set upper [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set lower [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order [concat $upper $lower]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${in_port}_$bit"]
    $scan_in connect $previous
  }
  foreach member $order {
    set flop [lindex $member 0]
    [$flop findITerm SI] connect $previous
    set previous [net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # a buffer drives the chain output, so that the last flop's functional net gains no port
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "${out_port}_buffer_$bit"]
  lassign [[lindex [lindex $order end] 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${out_port}_$bit"]
  foreach iterm [$buffer getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "A"} { $iterm connect $previous }
    if {$name eq "Y"} { $iterm connect $output }
  }
  $scan_out connect $output
  incr index
  puts $report "chain $bit length $length first [[lindex [lindex $order 0] 0] getName] last [[lindex [lindex $order end] 0] getName]"
}
close $report
global_connect
puts "scan stitch: $total scan flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"
