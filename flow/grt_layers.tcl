# ============================================================================
# grt_layers.tcl  Global route capacity of the top
# ============================================================================

# The platform holds back a quarter of every layer's tracks. The top's
# spine then overflowed by about 940 tracks on 930 gcell edges, each of
# which still had free tracks, so less is held back here.
set_global_routing_layer_adjustment M2-M7 0.15
