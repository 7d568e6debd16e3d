# ==============================================================================
# global_route.tcl : routing capacity and tie cell padding
# ==============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------
# met1 carries the rails and most pin access, so it gives up most capacity.
# The soft blockages of the floorplan keep the macro gaps clear, so the
# channels between the rows need no cut of their own.
set layers {met1 met2 met3 met4 met5}
foreach layer $layers adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
