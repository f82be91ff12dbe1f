# The registers behind the ports named in LSF_PINNED_PORTS are placed against their pins and held there
# through global placement, so that the port budgets (350 ps for the field streams and the stall) are
# not spent on wire inside the die. They are released again before legalization. A register whose
# output also feeds other logic, such as st_ready's, is better left to the placer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

proc register_of {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDFH* $name] || [string match DFF* $name]}]
}

# the register behind a net, through at most two buffers or inverters
proc driving_register {net} {
  for {set step 0} {$step < 3} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[register_of $inst]} { return $inst }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the register that alone samples a net, through at most one gate
# (a synchronous reset puts a gate ahead of every input register)
proc sampling_register {net} {
  for {set step 0} {$step < 2} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[register_of $inst]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { return "" }
  }
  return ""
}

set ::port_registers {}
foreach bterm [$block getBTerms] {
  set named 0
  foreach pattern $::env(LSF_PINNED_PORTS) {
    if {[string match $pattern [$bterm getName]]} { set named 1 }
  }
  if {!$named} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set register [driving_register $net]
  } else {
    set register [sampling_register $net]
  }
  if {$register eq "" || [lsearch -exact $::port_registers [$register getName]] >= 0} continue

  # the pin's centre, moved into the core and onto the row and site grid
  set pin [$bterm getBBox]
  set width [[$register getMaster] getWidth]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  lappend ::port_registers [$register getName]
}
puts "port registers held at their pins: [llength $::port_registers]"
