# clock wires run on M5 and above, at about a third of the platform's estimated resistance
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a branch of their own, clocked well ahead of the
# registers in their pin channels, and those paths would then need many hold buffers. The macro
# clock pins are taken off the clock net here and joined to the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend ::macro_clock_pins [$inst getName]
  $clock_pin disconnect
}
puts "macro clock pins held off the tree: [llength $::macro_clock_pins]"
