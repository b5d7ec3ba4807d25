source [file dirname [info script]]/tie_padding.tcl

# LAYER ADJUSTMENTS
# The lower layers keep more room for pin access, which shortens detailed routing. They are set
# here rather than at the floorplan, since the placer reads them too.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SLEW MARGIN
# Repair on global routes keeps a tenth of the slew limits in hand, because sign-off's extraction read
# a routed data net of the APB block 3 ps over the 0.5 ns limit of the constraints that the flow had met.
set ::env(SLEW_MARGIN) 10
