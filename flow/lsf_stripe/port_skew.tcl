# port register skew
# A third of the registers sit behind clock gates, so the register tree is sparser than in release
# 1.2, and the long-net split above puts up to three more buffers on some of its branches. Each port
# register on an ungated leaf net whose arrival in the placement estimate lies more than
# port_skew_window ps from the target moves to the ungated leaf net within port_skew_reach um whose
# registers arrive nearest the target, if that net has fewer than 24 registers and its pins then
# span at most port_skew_span um, the length above which the long-net split cuts a clock net.
# Moving a sink adds no buffer. A leaf buffer that the moves leave without loads is taken out. A
# port register behind a clock gate stays there, since on an ungated net it would load a new value
# every cycle. The port registers are those that port_register_pins finds, listed once in
# signoff_port_pins for this step and the next.
set port_skew_window 15.0
set port_skew_reach 60.0
set port_skew_span 50.0

proc leaf_nets {} {
  set leaves {}
  foreach leaf [ungated_leaves] {
    lassign $leaf net x y registers
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
    }
    lappend leaves [list $net [expr {$sum / [llength $registers]}] $x $y [llength $registers]]
  }
  return $leaves
}

set skew_clock_pins [lmap pin $signoff_port_pins {get_full_name $pin}]
set leaves [leaf_nets]
set moved 0
foreach row [arrivals $skew_clock_pins] {
  lassign $row name arrival
  if {abs($arrival - $target) <= $port_skew_window} continue
  set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  if {![ungated [[$register findITerm CLK] getNet]]} continue
  lassign [$register getLocation] register_x register_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net mean x y count
    set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $port_skew_reach || $count >= 24} continue
    set span [$net getTermBBox]
    set width [expr {max([$span xMax], $register_x) - min([$span xMin], $register_x)}]
    set height [expr {max([$span yMax], $register_y) - min([$span yMin], $register_y)}]
    if {($width + $height) / double([$block getDbUnitsPerMicron]) > $port_skew_span} continue
    set score [expr {abs($mean - $target)}]
    if {$score < abs($arrival - $target) - 5.0 && ($best eq "" || $score < $best_score)} {
      set best $leaf
      set best_score $score
    }
  }
  if {$best eq ""} continue
  set net [lindex $best 0]
  set clock_pin [$register findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  set index [lsearch -exact $leaves $best]
  lset leaves $index 4 [expr {[lindex $best 4] + 1}]
  incr moved
  puts [format "port register %s from %s (%.1f ps) to %s (%.1f ps)" $name [$old_net getName] $arrival [$net getName] [lindex $best 1]]
}
set emptied 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr emptied
}
puts "leaf buffers left without loads and taken out: $emptied"
estimate_parasitics -placement
report_spread "port registers moved: $moved" [arrivals $skew_clock_pins]
set mean [report_spread "port registers of the flow's constraints" [arrivals $port_clock_pins]]
