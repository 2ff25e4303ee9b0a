# Pictures of a placed partition: the placement, its cell density and its global-route congestion
# Inputs: CEP_LEFS, CEP_DEF, CEP_OUT (folder). Run in openroad with QT_QPA_PLATFORM=offscreen.
# The congestion map comes from a global route in this session, made for the picture alone.

foreach lef $::env(CEP_LEFS) {
  read_lef $lef
}
read_def $::env(CEP_DEF)
set out $::env(CEP_OUT)
set stem [file rootname [file tail $::env(CEP_DEF)]]

save_image -width 2400 $out/${stem}_placement.png
save_image -width 2400 -display_option {{Heat Maps/Placement Density} true} $out/${stem}_density.png

source [file join [file dirname [info script]] cep_part fastroute.tcl]
global_route -allow_congestion
save_image -width 2400 -display_option {{Heat Maps/Routing Congestion} true} $out/${stem}_congestion.png
