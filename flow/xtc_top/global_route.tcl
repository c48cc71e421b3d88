# The incremental routes after each repair leave a few gcell edges over their
# adjusted capacity, which the stock step accepts. The whole design is routed
# once more here, with the reserve for the detailed router cut from 25% to
# 20% of the tracks, because a full route at 25% still left 2 edges over by
# one track each while the detailed route of that guide was clean.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
global_route -congestion_iterations 50 -verbose
write_guides $::env(RESULTS_DIR)/route.guide
