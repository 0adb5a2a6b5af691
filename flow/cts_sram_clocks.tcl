# SRAM clock pins off the core clock while the tree is built

# The tree builder would put the fourteen SRAMs on a macro tree of their own, clocked well ahead of
# the registers at their pins, and hold repair would then need thousands of buffers. Their clock
# pins join the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# Clock wires are priced as M5 while the tree is built. The platform's clock value (51 ohm/um) is
# nearly three times that layer's, and would buy a deeper tree than the routed one needs.
set_wire_rc -clock -layer M5
