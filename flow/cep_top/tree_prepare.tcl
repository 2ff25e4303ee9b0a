# Before the clock tree

set block [ord::get_db_block]

# Fences off
# The fences placed the units beside their partitions. Every cell now has its place, and from here
# on legalization only has to find room for new tree and repair cells. Those join no group, and
# the legalizer keeps a cell without a group out of every fence, so with the fences kept it moved
# them to the few free rows, up to 1.6 mm away.
set fences 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr fences
}
puts "tree: $fences fences removed"

# Partition clock pins
# Until now they carried the partition's insertion delay as a negative ideal latency. The tree
# builder balances them against the top's registers from the insertion delay in the partition's
# timing view, so the ideal latency goes.
set pins [get_pins -quiet u_part*/clk]
if {![llength $pins]} {
  error "tree: no partition clk pin"
}
unset_clock_latency $pins

# Template SRAM off the register tree
# The tree builder would balance it against the registers, or clock it early by an amount of its
# own choosing. It is tapped from the built tree at a chosen lead by sram_clock.tcl.
set srams 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} {
    error "tree: [$inst getName]/A_CLK is not on clk"
  }
  $clock_pin disconnect
  incr srams
}
if {$srams != 1} {
  error "tree: $srams template SRAMs, not one"
}
