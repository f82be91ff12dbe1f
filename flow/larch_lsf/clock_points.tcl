# The trunk, heads and clock roots of the top, found from the stripes' placement, in database units.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set stripes [get_cells -filter "ref_name == lsf_stripe" *]
set stripe_boxes [lmap stripe $stripes {[$block findInst [get_full_name $stripe]] getBBox}]

set trunk_west [tcl::mathfunc::max {*}[lmap box $stripe_boxes {
  expr {[$box xMax] < $core_middle ? [$box xMax] : [$core xMin]}
}]]
set trunk_east [tcl::mathfunc::min {*}[lmap box $stripe_boxes {
  expr {[$box xMin] > $core_middle ? [$box xMin] : [$core xMax]}
}]]
set trunk_x [expr {($trunk_west + $trunk_east) / 2}]

set north_edge [tcl::mathfunc::max {*}[lmap box $stripe_boxes {$box yMax}]]
set south_edge [tcl::mathfunc::min {*}[lmap box $stripe_boxes {$box yMin}]]
set north_head_y [expr {($north_edge + [$core yMax]) / 2}]
set south_head_y [expr {([$core yMin] + $south_edge) / 2}]
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]

set stripe_pin_y [lmap stripe $stripes {
  lindex [[sta::sta_to_db_pin [get_pins -of_objects $stripe -filter "lib_pin_name == clk"]] getAvgXY] 2
}]
set stripe_root_y [expr {[tcl::mathop::+ {*}$stripe_pin_y] / [llength $stripe_pin_y]}]
set head_root_y [expr {($north_head_y + $south_head_y) / 2}]
set clock_mux_y [expr {($stripe_root_y + $head_root_y) / 2}]
