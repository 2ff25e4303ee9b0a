# Placed views for sign-off, the floorplan check and the equivalence check
# Inputs: CEP_ODB (a database of the flow), CEP_OUT (folder)

read_db $::env(CEP_ODB)
set out $::env(CEP_OUT)
set block [ord::get_db_block]

write_def $out/placed.def
write_verilog $out/placed.v

# The equivalence check compares functional mode, in which the scan outputs carry nothing that
# the RTL has, so its copy of the netlist has no scan_out ports.
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $out/placed_eq.v
