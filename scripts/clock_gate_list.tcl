read_db $::env(CLOCK_GATES_ODB)

set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "clock_gate_list: no ICG cell in $::env(CLOCK_GATES_ODB)"
  exit 1
}

# one instance name a line, as the layout pictures read a marked list
set listing [open $::env(CLOCK_GATES_LIST) w]
puts $listing [join [lsort $names] "\n"]
close $listing
puts "clock_gate_list: [llength $names] clock gates in $::env(CLOCK_GATES_LIST)"
