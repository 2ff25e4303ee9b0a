# SRAM clock pins off the register tree
# The tree builder would balance the strips against the registers, or clock them early by an
# amount of its own choosing. They are taken off the clock net here and tapped from the built
# tree at a chosen lead by sram_clock.tcl.

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} {
    error "SRAM clock: [$inst getName]/A_CLK is not on clk"
  }
  $clock_pin disconnect
}
