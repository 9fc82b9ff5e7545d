source $::env(FLOW_HOME)/kit.tcl

foreach lef [concat [kit_lefs] $::env(FLOW_EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# signal wires over the cells; the supply grid and fill would hide them
save_image -width $::env(FLOW_IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FLOW_OUTPUT)
