# the routing margins of flow/lsf_stripe/route_margin.tcl
set block [ord::get_db_block]
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "routing margins taken out: [llength $obstructions] obstructions"
