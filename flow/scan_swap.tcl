# replace each plain flop by the scan flop of the same drive and flavour
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $scan_enable
}

# flops named in SCAN_SKIP (a synchronizer's first stage) stay out of the chains
set skip_patterns [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {}}]

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr skipped
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH, $skipped left out by SCAN_SKIP"
