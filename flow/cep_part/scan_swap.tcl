# Scan flip-flops and clock gate test pins
# Every plain flip-flop becomes its scan twin here, after the floorplan and before the power
# grid: OpenROAD's scan_replace crashes on this kit once the grid is built. The twins' scan data
# pins stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan swap: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]

# Flip-flops
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue
  set twin [$db findMaster [dict get $twins $plain]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced by scan flip-flops"

# Clock gates
# Synthesis ties the test enable off. Tying cells left without loads are removed.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set moved 0
foreach inst $gates {
  set test [$inst findITerm SCE]
  set old [$test getNet]
  if {$old eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr moved
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
}
puts "scan swap: $moved clock gate test pins moved onto scan_en"
