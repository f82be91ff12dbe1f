# Inserts buffers of CELL ahead of LOAD_PIN, at most MAX_LENGTH um apart on the straight line from
# the point (FROM_X, FROM_Y) in database units, where the driver stands. With AT_SOURCE the last
# buffer stands at that point too, for a driver outside the die. Returns the number inserted.
proc repeat_to_pin {load_pin from_x from_y max_length cell prefix {at_source 0}} {
  lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found to_x to_y
  return [repeat_along $load_pin [list [list $to_x $to_y] [list $from_x $from_y]] $max_length $cell $prefix $at_source]
}

# Inserts buffers of CELL ahead of LOAD_PIN along the path POINTS, a list of {x y} in database units
# that runs from the load back to the driver, with equal steps of at most MAX_LENGTH um. Returns the
# number inserted.
proc repeat_along {load_pin points max_length cell prefix {at_source 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set length 0
  set segments {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set segment [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    lappend segments [list $from_x $from_y $to_x $to_y $length $segment]
    set length [expr {$length + $segment}]
  }
  set steps [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $max_length]))))}]
  set last [expr {$at_source ? $steps : $steps - 1}]
  set load $load_pin
  for {set step 1} {$step <= $last} {incr step} {
    set distance [expr {$length * $step / double($steps)}]
    foreach segment $segments {
      lassign $segment from_x from_y to_x to_y start size
      if {$distance <= $start + $size} break
    }
    set fraction [expr {$size > 0 ? ($distance - $start) / double($size) : 0.0}]
    set x [expr {$from_x + ($to_x - $from_x) * $fraction}]
    set y [expr {$from_y + ($to_y - $from_y) * $fraction}]
    set x [expr {int(min(max($x, [$core xMin] + 2000), [$core xMax] - 2000))}]
    set y [expr {int(min(max($y, [$core yMin] + 1000), [$core yMax] - 1000))}]
    insert_buffer -buffer_cell $cell -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$step -net_name ${prefix}_net_$step
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return [expr {max($last, 0)}]
}
