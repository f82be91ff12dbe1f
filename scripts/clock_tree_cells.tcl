# every cell that drives a clock net, with its size and place, one line each
read_db $::env(LSF_CLOCK_ODB)
set block [ord::get_db_block]
set listing [open $::env(LSF_CLOCK_CELLS) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$net getName]] "\t"]
  }
}
close $listing

# Move one clock buffer by two sites in a copy, for the check's damaged case.
if {[info exists ::env(LSF_CLOCK_DAMAGED)]} {
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 108}] $y
      break
    }
  }
  write_db $::env(LSF_CLOCK_DAMAGED)
}
