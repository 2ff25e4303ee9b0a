# Wire estimates of a placed level, written as SPEF
# Inputs: CEP_ODB, CEP_LIBS, CEP_RC (the flow's wire values), CEP_SPEF (output)

foreach lib $::env(CEP_LIBS) {
  read_liberty $lib
}
read_db $::env(CEP_ODB)
source $::env(CEP_RC)
estimate_parasitics -placement -spef_file $::env(CEP_SPEF)
