read_db $::env(LAYOUT_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The window has no size yet in a session without a display, so the area is given.
set box [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
set resolution [expr {[lindex $area 2] / 700.0}]
save_image -area $area -resolution $resolution $::env(LAYOUT_PNG)

# The cells of a list, one instance name a line, in a picture of their own without wires, named
# after the list. A name that the database does not hold stops the picture.
if {[info exists ::env(LAYOUT_MARKED)] && $::env(LAYOUT_MARKED) ne ""} {
  set listing [open $::env(LAYOUT_MARKED)]
  set names [split [string trim [read $listing]] "\n"]
  close $listing
  if {[llength $names] == 0} {
    puts "layout_image: $::env(LAYOUT_MARKED) lists no cell"
    exit 1
  }
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      puts "layout_image: $name of $::env(LAYOUT_MARKED) is not in $::env(LAYOUT_ODB)"
      exit 1
    }
    gui::highlight_inst $name 0
  }
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -area $area -resolution $resolution \
    [file rootname $::env(LAYOUT_PNG)]_[file rootname [file tail $::env(LAYOUT_MARKED)]].png
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

if {[info exists ::env(LAYOUT_HEATMAPS)] && $::env(LAYOUT_HEATMAPS)} {
  set base [file rootname $::env(LAYOUT_PNG)]

  # placement density
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -area $area -resolution $resolution ${base}_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # estimated routing congestion
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -area $area -resolution $resolution ${base}_rudy.png
}

exit
