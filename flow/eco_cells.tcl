# the start's cells and the new cells of an ECO, shared by its stages

proc eco_read_cells {path} {
  set listing [open $path]
  set ::eco_new [dict create]
  foreach name [split [string trim [read $listing]] "\n"] { dict set ::eco_new $name 1 }
  close $listing
}

# Every start cell is held FIRM, and its status and size are kept for later.
proc eco_hold_start {} {
  set ::eco_status [dict create]
  set ::eco_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_new $name] || [string match FILLER* $name]} continue
    dict set ::eco_masters $name [$inst getMaster]
    if {[$inst isPlaced]} {
      dict set ::eco_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
}

# A start cell may change size only within its own width, which leaves it where it is. A wider size
# chosen by a repair is taken back, and the cell is then held for the following steps.
proc eco_take_back_widths {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name]} continue
    set master [dict get $::eco_masters $name]
    if {$master ne [$inst getMaster] && [$master getWidth] != [[$inst getMaster] getWidth]} {
      $inst swapMaster $master
      lappend held [get_cells [string map {\\ \\\\} $name]]
    }
  }
  if {[llength $held]} { set_dont_touch $held }
  return [llength $held]
}

proc eco_release_start {} {
  dict for {name status} $::eco_status {
    [[ord::get_db_block] findInst $name] setPlacementStatus $status
  }
}

# Nets that reach a new cell or a resized start cell lose their wires and are routed again whole.
proc eco_unroute_changed {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [$inst getMaster]} {
        odb::dbWire_destroy $wire
        incr count
        break
      }
    }
  }
  return $count
}

# every cell that the start did not have, fillers aside
proc eco_write_cells {path} {
  set listing [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name] && ![string match FILLER* $name]} { puts $listing $name }
  }
  close $listing
}

proc eco_report_resized {} {
  set resized 0
  dict for {name master} $::eco_masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$master ne [$inst getMaster]} {
      puts "eco: resized $name [$master getName] -> [[$inst getMaster] getName]"
      incr resized
    }
  }
  puts "eco: $resized start cells resized"
}
