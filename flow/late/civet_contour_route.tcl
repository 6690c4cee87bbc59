# Global routing capacity. The stock 25% reserve left 44 overflowing edges
# at the south mouth of the strip between the north stores, where every
# wire to their pins enters. A 15% reserve leaves the detailed router that
# much more of M2 to M5 there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
