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
