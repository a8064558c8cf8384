#==============================================================================
# route.tcl    Routing layers and capacity before global routing
#==============================================================================

#------------------------------------------------------------------------------
# Layers
#------------------------------------------------------------------------------
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

#------------------------------------------------------------------------------
# Capacity
#------------------------------------------------------------------------------
# The adjustments are set here and not before placement, because the placer
# reads them too and inflates the cells. The reserved M7 stripes are
# obstructions, which the router counts by itself.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
