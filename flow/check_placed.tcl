# a placed database against the flow's checks: constrained endpoints, legal macros and connected supplies
# run as: openroad -exit check_placed.tcl, with CHECK_ODB, CHECK_SDC, CHECK_LIBS and PLATFORM_DIR set; SDC warnings are caught from the log
set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constrained endpoints
sta::with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
if {[regexp {(\d+) unconstrained endpoints} $report -> count]} {
  fail "$count unconstrained endpoints"
  puts [join [lrange [split $report "\n"] 0 20] "\n"]
} else {
  puts "pass  no unconstrained endpoint"
}

# macros: fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 1 && ([$box xMin] % $grid || [$box yMin] % $grid)} { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "pass  [llength $macros] macros checked"

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  puts "pass  placement legal"
}

# supplies: every supply pin on its net and every net reaching the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { fail "$floating supply pins on no net" } else { puts "pass  every supply pin on a net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_REPORT_DIR)/grid_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  } else {
    puts "pass  $net grid connected"
  }
}

# setup at the slow corner with placement parasitics, for the run record
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

puts "PLACED CHECK [expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
