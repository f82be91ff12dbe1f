source $::env(LSF_ROOT)/flow/scan_stitch.tcl

# port registers, held at their pins through global placement, are legalized with the rest
set block [ord::get_db_block]
foreach name $::port_registers {
  [$block findInst $name] setPlacementStatus PLACED
}
