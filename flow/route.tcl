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

#------------------------------------------------------------------------------
# Mode for the repair after global routing
#------------------------------------------------------------------------------
# The stage SDC leaves scan_en free. With it free, the repair after global
# routing chased paths that exist in no sign-off mode (scan_en through the
# scan_out gates to scan_out[7], bounded as a crossing, at -3.9 ns) and left
# the functional paths alone. It therefore works in functional mode, with
# scan_en held at 0, as sign-off holds it. The scan_en net was buffered and
# the shift paths repaired for hold after the clock tree.
set_case_analysis 0 [get_ports scan_en]
