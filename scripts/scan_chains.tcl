# Netlist and scan chains of a placed level for the shift simulation, run in the router
# Inputs: CEP_ODB, CEP_OUT (folder), CEP_CHAINS (chains the level must have), CEP_CLOCKS and
# CEP_RESETS (port names), CEP_STITCH_LOG (optional), CEP_BLOCK_CHAINS (optional, chains.txt of
# each hardened block that the level holds)

read_db $::env(CEP_ODB)
set block [ord::get_db_block]
set out $::env(CEP_OUT)
file mkdir $out
write_verilog $out/netlist.v

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chains of hardened blocks
# A block's chain counts as one stretch of its length between its scan_in and scan_out pins.
set block_chains {}
if {[info exists ::env(CEP_BLOCK_CHAINS)]} {
  foreach file $::env(CEP_BLOCK_CHAINS) {
    set handle [open $file]
    set master ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^design (\S+)} $line -> master]} continue
      if {[regexp {^chain ([0-9]+) length ([0-9]+) inverted ([01])} $line -> index length inverted]} {
        dict set block_chains $master $index [list $length $inverted]
      }
    }
    close $handle
  }
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}

# Trace each chain back from its scan_out port
# Buffers and inverters that repair put into a chain are passed, and inverters counted.
set problems {}
set chains {}
set own_lengths {}
set order {}
foreach port [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
  if {![regexp {^scan_out\[([0-9]+)\]$} $port -> index]} continue
  set net [[$block findBTerm $port] getNet]
  set length 0
  set own 0
  set inverted 0
  set steps {}
  set start ""
  while {$net ne "NULL"} {
    set inputs [lmap term [$net getBTerms] { $term getName }]
    set inputs [lsearch -all -inline -not -exact $inputs $port]
    if {[llength $inputs]} {
      set start [lindex $inputs 0]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master -> kind]} {
      if {$kind eq "inv_"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[dict exists $flops [$inst getName]]} {
      if {[dict get $flops [$inst getName]]} {
        lappend problems "[$inst getName] is on two chains"
        break
      }
      dict set flops [$inst getName] 1
      incr length
      incr own
      set data [$inst findITerm SCD]
      set net [$data getNet]
      set steps [linsert $steps 0 [list flop [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]]
      continue
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> inner]} {
      if {![dict exists $block_chains $master $inner]} {
        lappend problems "no chain length for $master chain $inner ([$inst getName])"
        break
      }
      lassign [dict get $block_chains $master $inner] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set steps [linsert $steps 0 [list block [$inst getName] $inner]]
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      continue
    }
    break
  }
  if {!$length} {
    puts "scan_out\[$index\] is not stitched"
    continue
  }
  if {$start ne "scan_in\[$index\]"} {
    lappend problems "chain $index runs from '$start', not from scan_in\[$index\]"
  }
  dict set chains $index [list $length $inverted]
  dict set own_lengths $index $own
  dict set order $index $steps
}

# Stitch report
# The stitch step counts the level's own flops, so a chain that runs only through hardened blocks
# is not in its log.
if {[info exists ::env(CEP_STITCH_LOG)]} {
  set handle [open $::env(CEP_STITCH_LOG)]
  set stitched 0
  foreach line [split [read $handle] \n] {
    if {![regexp {^scan stitch: chain ([0-9]+) (?:on \S+ )?holds ([0-9]+) flops} $line -> index length]} continue
    incr stitched
    if {![dict exists $chains $index]} {
      lappend problems "the stitch step made chain $index, which the database lacks"
    } elseif {[dict get $own_lengths $index] != $length} {
      lappend problems "chain $index holds [dict get $own_lengths $index] flops of its own, the stitch step reported $length"
    }
  }
  close $handle
  set expected [llength [lsearch -all -not [dict values $own_lengths] 0]]
  if {$stitched != $expected} {
    lappend problems "the stitch step reported $stitched chains, the database has $expected with flops of its own"
  }
}

if {![dict size $chains]} {
  puts "SCAN SHIFT NOT RUN: [$block getName] has no stitched chain"
  exit 1
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} {
  lappend problems "$loose scan flops are on no chain"
}
if {[dict size $chains] != $::env(CEP_CHAINS)} {
  lappend problems "[dict size $chains] chains are stitched, not $::env(CEP_CHAINS)"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "SCAN CHAINS: $problem"
  }
  exit 1
}

# Chain list, order and simulation arguments
set handle [open $out/chains.txt w]
puts $handle "design [$block getName]"
set total 0
dict for {index chain} $chains {
  lassign $chain length inverted
  puts $handle "chain $index length $length inverted $inverted"
  incr total $length
}
close $handle

set handle [open $out/order.txt w]
dict for {index steps} $order {
  set position 0
  foreach step $steps {
    puts $handle [list $index $position {*}$step]
    incr position
  }
}
close $handle

set handle [open $out/plusargs.f w]
puts $handle "+chains=[dict size $chains]"
puts $handle "+flops=$total"
dict for {index chain} $chains {
  lassign $chain length inverted
  puts $handle "+length$index=$length"
  puts $handle "+inverted$index=$inverted"
}
close $handle

# Wrapper for the testbench
# Clocks and resets come from the testbench, scan ports are passed on and every other input is 0.
set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  regexp {^([^\[]+)} $name -> base
  dict set ports $base [$term getIoType]
}
set connections {}
dict for {base direction} $ports {
  if {$base in $::env(CEP_CLOCKS)} {
    lappend connections ".$base\(clk)"
  } elseif {$base in $::env(CEP_RESETS)} {
    lappend connections ".$base\(rst_n)"
  } elseif {$base in {scan_en test_mode}} {
    lappend connections ".$base\($base)"
  } elseif {$base eq "scan_in"} {
    lappend connections ".scan_in(scan_in\[[expr {[dict size $chains] - 1}]:0\])"
  } elseif {$base eq "scan_out"} {
    lappend connections ".scan_out(scan_out\[[expr {[dict size $chains] - 1}]:0\])"
  } elseif {$direction eq "INPUT"} {
    lappend connections ".$base\('0)"
  }
}
set handle [open $out/scan_dut.v w]
puts $handle "// Written by scripts/scan_chains.tcl from [file tail $::env(CEP_ODB)]"
puts $handle "module scan_dut (input clk, input rst_n, input scan_en, input test_mode,"
puts $handle "                 input \[31:0\] scan_in, output \[31:0\] scan_out);"
if {[dict size $chains] < 32} {
  puts $handle "  assign scan_out\[31:[dict size $chains]\] = '0;"
}
puts $handle "  [$block getName] dut ("
puts $handle "    [join $connections ",\n    "]"
puts $handle "  );"
puts $handle "endmodule"
close $handle

puts "scan chains: [dict size $chains] chains, $total flops, written to $out"
