# Picture of the routed partition
# Inputs: CEP_LEFS, CEP_DEF, CEP_OUT (folder). Run in openroad with QT_QPA_PLATFORM=offscreen.

foreach lef $::env(CEP_LEFS) {
  read_lef $lef
}
read_def $::env(CEP_DEF)

# Fill cells hide the rows, and the supply straps hide the signal wires under them.
save_image -width 2400 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(CEP_OUT)/final_routed.png
