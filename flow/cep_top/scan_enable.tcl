# Scan enable and test mode trees
# Both pins are constant under the constraints of either mode, so the repairs see no slew on their
# trees and size them down at will: one sg13g2_buf_1 drove a 1.6 mm branch of scan_en, which
# sign-off read at 2.54 ns against the 2.51 ns limit. Every buffer and inverter of the two trees
# whose net spans more than 200 um gets a drive of 4 at least, and legalization then makes room.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set longest [expr {200 * $dbu}]
set resized 0
foreach port {scan_en test_mode} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set driven [$out getNet]
        lappend queue $driven
        set xs {}
        set ys {}
        foreach pin [$driven getITerms] {
          lassign [[$pin getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$drive < 4 && $span > $longest} {
          $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
          incr resized
        }
      }
    }
  }
}
puts "scan enable: $resized buffers and inverters of the scan_en and test_mode trees given a drive of 4"
detailed_placement
check_placement -verbose
