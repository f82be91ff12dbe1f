foreach library $::env(LEAKAGE_LIBS) {
  read_liberty $library
}
read_db $::env(LEAKAGE_DB)

# leakage of each instance, in the columns of sign-off's power table
set table [open $::env(LEAKAGE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  set name [string map {\\ {}} [get_full_name $instance]]
  if {[$instance liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {![$pin is_pwr_gnd] && [get_property $pin direction] eq "output"} {
        error "no Liberty of this corner gives $cell"
      }
    }
    puts $table [join [list $name $cell 0 0 0 0] \t]
    continue
  }
  set leakage [lindex [sta::instance_power $instance [sta::cmd_scene]] 2]
  puts $table [join [list $name $cell 0 0 $leakage $leakage] \t]
}
close $table
puts "LEAKAGE TABLE $::env(LEAKAGE_TABLE)"
