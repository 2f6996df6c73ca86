# SRAM CLOCK PINS
# The macro clock pins leave the clock net while the tree is built, so that the
# tree builder balances the registers alone. cts.tcl hangs each macro back on
# the register tree, above the registers that drive its inputs.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
