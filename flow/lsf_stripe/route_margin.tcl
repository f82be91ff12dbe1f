# The stripe's LEF is that of release 1.2, whose obstructions end where its routed wires ended. Every
# routing layer is blocked outside that rectangle, so that no wire of this layout leaves the area
# that the LEF obstructs. The blockages are taken out again after detailed routing.
set released [open $::env(LSF_RELEASED_LEF)]
regexp {\n  OBS\s.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [read $released] whole left bottom right top
close $released

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $micron)}}] left bottom right top
set margins [list \
  [list [$die xMin] [$die yMin] [$die xMax] $bottom] \
  [list [$die xMin] $top [$die xMax] [$die yMax]] \
  [list $right $bottom [$die xMax] $top]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  foreach margin $margins {
    odb::dbObstruction_create $block $layer {*}$margin
  }
}
puts "routing blocked outside [format {%.3f %.3f %.3f %.3f} {*}[lmap value [list $left $bottom $right $top] {expr {$value / double($micron)}}]] um on every routing layer"
