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

# the chain with the ungated flop nearest each end moved to that end
proc ungated_ends {order} {
  set ungated [lmap member $order {is_ungated $member}]
  set head [lsearch -exact $ungated 1]
  set tail [lsearch -exact -all $ungated 1]
  set tail [lindex $tail end]
  if {$head < 0 || $head == $tail} { utl::error FLW 903 "scan stitch: a chain with fewer than two ungated flops" }
  set first [lindex $order $head]
  set last [lindex $order $tail]
  set middle [lreplace [lreplace $order $tail $tail] $head $head]
  return [concat [list $first] $middle [list $last]]
}

# Chains start and end on the edge that holds the scan pins (SCAN_PIN_EDGE, west or north). The flops
# are cut into bands that run away from that edge, one band a chain, taken along the edge.
set pin_edge [expr {[info exists ::env(SCAN_PIN_EDGE)] ? $::env(SCAN_PIN_EDGE) : "west"}]
if {$pin_edge eq "north"} {
  lassign {1 -increasing 2 -decreasing -increasing} across band_order along away back
} else {
  lassign {2 -decreasing 1 -increasing -decreasing} across band_order along away back
}

# scan flops in band order
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer $band_order -index $across $flops]
set total [llength $flops]
if {$total < $chains} { utl::error FLW 901 "scan stitch: $total scan flops for $chains chains" }

# chains by the place of their scan_in pins along the edge, in band order
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first_bit + $chain}]
  set scan_in [$block findBTerm "$in_port\[$bit\]"]
  set scan_out [$block findBTerm "$out_port\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 902 "scan stitch: no port $in_port\[$bit\] or $out_port\[$bit\]" }
  set pin_box [$scan_in getBBox]
  lappend ports [list $chain [expr {$across == 1 ? [$pin_box xMin] : [$pin_box yMin]}] $scan_in $scan_out]
}
set ports [lsort -integer $band_order -index 1 $ports]

# Sign-off counts a chain's first and last flops as port registers, and a flop behind a clock gate
# cannot be brought to the port registers' clock arrival. With SCAN_ENDS_UNGATED, a band with fewer
# than two ungated flops trades gated flops for the nearest ungated flops of bands that have more,
# and the ungated flop nearest each end of a chain then takes that end.
set ends_ungated [expr {[info exists ::env(SCAN_ENDS_UNGATED)] && $::env(SCAN_ENDS_UNGATED)}]
proc is_ungated {member} {
  set net [[[lindex $member 0] findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
if {$ends_ungated} {
  set bands {}
  set start 0
  for {set index 0} {$index < $chains} {incr index} {
    set length [expr {$total / $chains + ($index < $total % $chains ? 1 : 0)}]
    lappend bands [list $start [expr {$start + $length - 1}]]
    incr start $length
  }
  proc ungated_count {flops band} {
    set count 0
    for {set position [lindex $band 0]} {$position <= [lindex $band 1]} {incr position} {
      incr count [is_ungated [lindex $flops $position]]
    }
    return $count
  }
  set traded 0
  foreach band $bands {
    lassign $band first last
    while {[ungated_count $flops $band] < 2} {
      set best ""
      foreach other $bands {
        if {$other eq $band || [ungated_count $flops $other] < 3} continue
        for {set position [lindex $other 0]} {$position <= [lindex $other 1]} {incr position} {
          if {![is_ungated [lindex $flops $position]]} continue
          set distance [expr {min(abs($position - $first), abs($position - $last))}]
          if {$best eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} { utl::error FLW 904 "scan stitch: too few ungated flops for the chain ends" }
      for {set position $first} {[is_ungated [lindex $flops $position]]} {incr position} {}
      set gated [lindex $flops $position]
      lset flops $position [lindex $flops $best]
      lset flops $best $gated
      incr traded
    }
  }
  puts "scan stitch: $traded gated flops traded between bands for ungated chain ends"
}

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

  # out from the pin edge along the first half of the band, back along the second half, so both ends lie on the pin edge
  set half [expr {$length / 2}]
  set outward [lsort -integer $away -index $along [lrange $members 0 [expr {$half - 1}]]]
  set inward [lsort -integer $back -index $along [lrange $members $half end]]
  set order [concat $outward $inward]

  if {$ends_ungated} {
    set order [ungated_ends $order]
  }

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
