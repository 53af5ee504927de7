# ==============================================================================
# eco_layers.tcl: laypnr layer range of the changed nets
# ==============================================================================

# The metal-only change keeps its nets between ECO_BOTTOM_LAYER and
# ECO_TOP_LAYER, so that every layer above stays as released. laypnr's
# set_net_routing holds them there in both routers; the flow's own layer
# range would route anew every net with wire above it.
set_net_routing -layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) [get_nets $::eco_nets]
