# Line port buffers into the west strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_y0 ""
set strip_y1 ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_part[0-9]+$} [$inst getName]]} continue
  set box [$inst getBBox]
  set strip_x1 [expr {[$box xMin] - round($::env(MACRO_HALO_X) * $dbu)}]
  if {$strip_y0 eq "" || [$box yMin] < $strip_y0} { set strip_y0 [$box yMin] }
  if {$strip_y1 eq "" || [$box yMax] > $strip_y1} { set strip_y1 [$box yMax] }
}
if {$strip_y0 eq ""} {
  error "west strip: no partition"
}

# The strip's blockage
# It kept global placement out of the strip. The fence below keeps the top's other cells out.
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$core xMin] && [$box xMax] == $strip_x1} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 1} {
  error "west strip: $removed blockages over the strip, not one"
}

# Buffers on the line ports
# Port buffering put one on each line port. They move into the strip level with their port.
set buffers {}
foreach port [$block getBTerms] {
  if {![string match line* [$port getName]]} continue
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "west strip: [$inst getName] ([[$inst getMaster] getName]) is on the net of [$port getName]"
    }
    set pin [lindex [$port getBPins] 0]
    set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    lappend buffers [list $inst $y]
  }
}
if {![llength $buffers]} {
  error "west strip: no buffer on a line port"
}

# Fence and places
set region [odb::dbRegion_create $block west_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $strip_y0 $strip_x1 $strip_y1
set group [odb::dbGroup_create $region west_strip]
foreach entry $buffers {
  lassign $entry inst y
  $group addInst $inst
  $inst setLocation [$core xMin] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
puts "west strip: [llength $buffers] line port buffers fenced"
