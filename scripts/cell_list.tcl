# Instances of a database with their masters, fill and antenna diodes aside
# Inputs: CEP_ODB, CEP_OUT (file)

read_db $::env(CEP_ODB)
set handle [open $::env(CEP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] || $master eq "sg13g2_antennanp"} continue
  puts $handle "[$inst getName] $master"
}
close $handle
