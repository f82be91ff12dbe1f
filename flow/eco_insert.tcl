# The patch of scripts/eco_patch.py goes into the released layout. Every cell of the start is held
# FIRM while the new cells are legalized around it, and gets its own placement status back after.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(LSF_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

set start_status {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

# patch commands
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return $inst
}

set new_cells {}
set touched [dict create]
set patch_nets [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
  return $net
}
set serial 0

proc new_instance {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} { utl::error FLW 950 "eco: cannot create $name of $master" }
  lappend ::new_cells $cell
  return $cell
}

proc new_net {} {
  incr ::serial
  return [odb::dbNet_create $::block "eco_net_$::serial"]
}

proc released_net {candidates} {
  foreach candidate $candidates {
    lassign $candidate kind name pin
    if {$kind eq "port"} {
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [touch [$bterm getNet]] }
    } elseif {$kind eq "before"} {
      if {[dict exists $::before_nets "$name/$pin"]} { return [dict get $::before_nets "$name/$pin"] }
    } else {
      set inst [find_instance $name]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { return [touch $net] }
    }
  }
  utl::error FLW 951 "eco: no net of the released layout for $candidates"
}

set inverted [dict create]

proc patch_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    patch {
      set name [lindex $reference 1]
      if {![dict exists $::patch_nets $name]} { dict set ::patch_nets $name [new_net] }
      return [dict get $::patch_nets $name]
    }
    released {
      return [released_net [lrange $reference 1 end]]
    }
    inverted {
      set source [released_net [lrange $reference 1 end]]
      set key [$source getName]
      if {![dict exists $::inverted $key]} {
        incr ::serial
        set inverter [new_instance INVx1_ASAP7_75t_R "eco_inverter_$::serial"]
        [$inverter findITerm A] connect $source
        set output [new_net]
        [$inverter findITerm Y] connect $output
        dict set ::inverted $key $output
      }
      return [dict get $::inverted $key]
    }
    constant {
      incr ::serial
      if {[lindex $reference 1]} {
        set tie [new_instance TIEHIx1_ASAP7_75t_R "eco_tie_$::serial"]
        set pin H
      } else {
        set tie [new_instance TIELOx1_ASAP7_75t_R "eco_tie_$::serial"]
        set pin L
      }
      set net [new_net]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  utl::error FLW 952 "eco: unknown reference $reference"
}

# Registers keep the changed netlist's names and become scan flops, as the flow's scan swap makes
# them. Logic cells take an eco prefix, since the two netlists number their cells independently.
set patch_cells [dict create]
set registers {}
proc eco_cell {name master register} {
  if {$register} {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour
    set cell [new_instance SDFHx${drive}_ASAP7_75t_$flavour [escaped $name]]
    lappend ::registers $cell
  } else {
    set cell [new_instance $master "eco$name"]
  }
  dict set ::patch_cells $name $cell
}

proc eco_connect {name pin reference} {
  [[dict get $::patch_cells $name] findITerm $pin] connect [patch_net $reference]
}

set clock_siblings [dict create]
proc eco_clock {name siblings} {
  dict set ::clock_siblings $name $siblings
}

# A replaced net keeps its loads and wires and is driven from the patch; its former driver moves to a
# net of its own, which the patch may still read.
set before_nets [dict create]
proc eco_substitute {name pin patch} {
  set inst [find_instance $name]
  if {$inst eq "NULL"} { utl::error FLW 958 "eco: no instance $name in the released layout" }
  set iterm [$inst findITerm $pin]
  set net [touch [$iterm getNet]]
  $iterm disconnect
  set before [new_net]
  $iterm connect $before
  dict set ::before_nets "$name/$pin" $before
  dict set ::patch_nets $patch $net
  lappend ::substituted [list $net $inst]
  incr ::reconnected
}
set substituted {}

set reconnected 0
proc eco_reconnect {name pin reference} {
  set inst [find_instance $name]
  if {$inst eq "NULL"} { utl::error FLW 953 "eco: no instance $name in the released layout" }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  incr ::reconnected
}

source $::env(LSF_ECO_PATCH)
puts "eco: [llength $new_cells] cells added, $reconnected pins of the released layout reconnected"

# place the new cells
# Each new cell starts at the mean of the cells it connects to, repeated so that chains of new cells
# settle between their fixed ends. Nets of more than 40 pins (clock, reset, scan enable) are left out.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set position [dict create]
set neighbours [dict create]
foreach cell $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} continue
      if {[lsearch -exact $new_cells $inst] >= 0} {
        lappend moving $inst
      } elseif {[$inst isPlaced]} {
        lappend fixed [$inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [$box xMin] [$box yMin]]
    }
  }
  dict set neighbours $cell [list $fixed $moving]
  dict set position $cell $centre
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach cell $new_cells {
    lassign [dict get $neighbours $cell] fixed moving
    set points $fixed
    foreach other $moving { lappend points [dict get $position $other] }
    if {[llength $points] == 0} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $cell [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
  }
}
foreach cell $new_cells {
  lassign [dict get $position $cell] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# A replaced net with more than one load is driven through a new buffer at its former driver's place,
# so that its wires and loads see a driver as strong as before and the patch drives a short net.
foreach item $substituted {
  lassign $item net former
  if {[llength [$net getITerms]] < 3} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  incr serial
  set buffer [new_instance BUFx4f_ASAP7_75t_SL "eco_driver_$serial"]
  set input [new_net]
  $driver disconnect
  $driver connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$former getLocation]
  $buffer setPlacementStatus PLACED
  dict set position $buffer [$former getLocation]
}

# legalize around the fixed start
remove_fillers
detailed_placement
check_placement

# clock and scan enable from the nearest register of the same clock
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach name [dict keys $clock_siblings] {
  set cell [dict get $patch_cells $name]
  set nearest ""
  foreach sibling [dict get $clock_siblings $name] {
    set inst [find_instance $sibling]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq ""} continue
    if {$nearest eq "" || [distance $cell $inst] < [distance $cell $nearest]} { set nearest $inst }
  }
  if {$nearest eq ""} { utl::error FLW 954 "eco: no clock sibling of $name in the released layout" }
  [$cell findITerm CLK] connect [touch [[$nearest findITerm CLK] getNet]]
  set enable [$nearest findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { utl::error FLW 955 "eco: $name has no scan enable beside it" }
  [$cell findITerm SE] connect [touch [$enable getNet]]
}

# scan chains
# Each new register joins the chain of the nearest scan flop of the start, behind it, with no chain
# taking more than its share of the new registers, so that the chains stay balanced.
proc chain_step {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list $iterm $iterm] }
  }
  if {$depth >= 4} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set step [chain_step [$output getNet] [expr {$depth + 1}]]
    if {[llength $step]} { return [list $iterm [lindex $step 1]] }
  }
  return {}
}

set chain_lines {}
set chain_of [dict create]
set chain_last {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(scan_in|tst_si)\[(\d+)\]$} [$bterm getName] -> port bit]} continue
  incr chain_count
  set net [$bterm getNet]
  set last ""
  while {$net ne "NULL"} {
    set step [chain_step $net 0]
    if {![llength $step]} break
    set last [[lindex $step 1] getInst]
    dict set chain_of $last $bit
    set net [[$last findITerm QN] getNet]
  }
  lappend chain_last $last
}
if {[llength $registers] > 0 && $chain_count == 0} { utl::error FLW 956 "eco: no scan chain found" }
set share [expr {$chain_count ? ([llength $registers] + $chain_count - 1) / $chain_count : 0}]
set added [dict create]
foreach bit [lsort -unique [dict values $chain_of]] { dict set added $bit 0 }
set candidates [dict keys $chain_of]
# Only flops whose output reaches the next scan input directly take a new register behind them, so
# that no buffer of the start is left without its load.
set direct [dict create]
foreach flop [dict keys $chain_of] {
  set step [chain_step [[$flop findITerm QN] getNet] 0]
  if {[llength $step] && [lindex $step 0] eq [lindex $step 1]} { dict set direct $flop 1 }
}

# A flop on the new register's own clock leaf is preferred, so that the shift paths in and out of it
# keep the clock relation that the chain had.
foreach cell $registers {
  set best ""
  set leaf [[$cell findITerm CLK] getNet]
  foreach same {1 0} {
    foreach flop $candidates {
      if {[lsearch -exact $chain_last $flop] >= 0 || ![dict exists $direct $flop]} continue
      if {$same && [[$flop findITerm CLK] getNet] ne $leaf} continue
      set bit [dict get $chain_of $flop]
      if {[dict get $added $bit] >= $share} continue
      if {$best eq "" || [distance $cell $flop] < [distance $cell $best]} { set best $flop }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { utl::error FLW 957 "eco: no chain place for [$cell getName]" }
  set bit [dict get $chain_of $best]
  dict incr added $bit

  # behind the chosen flop, ahead of the next flop's scan input
  set output [touch [[$best findITerm QN] getNet]]
  set follower [lindex [chain_step $output 0] 1]
  $follower disconnect
  $follower connect [[$cell findITerm QN] getNet]
  [$cell findITerm SI] connect $output
  dict set chain_of $cell $bit
}
dict for {bit count} $added { puts "eco: chain $bit gains $count registers" }

# chain report, walked from each scan input of a level that gained registers
foreach bterm [expr {[llength $registers] ? [$block getBTerms] : {}}] {
  if {![regexp {^(scan_in|tst_si)\[(\d+)\]$} [$bterm getName] -> port bit]} continue
  set members {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set step [chain_step $net 0]
    if {![llength $step]} break
    set flop [[lindex $step 1] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $members]} {
    lappend chain_lines [list $bit "chain $bit length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"]
  }
}
if {[llength $chain_lines]} {
  set report [open $::env(LSF_ECO_CHAINS) w]
  foreach line [lsort -integer -index 0 $chain_lines] { puts $report [lindex $line 1] }
  close $report
}

# Every net of the start that changed loses its wires and is routed again whole.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted routed nets of the start to route again"

# start cells back to their own status, fill again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
filler_placement $::env(FILL_CELLS)
check_placement

set listing [open $::env(LSF_ECO_CELLS) w]
foreach cell $new_cells { puts $listing [$cell getName] }
close $listing
write_db $::env(LSF_ECO_OUT)
