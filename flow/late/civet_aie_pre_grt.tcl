# civet_aie before global routing: the top's repair settings
source $::env(CIVET_ROOT)/flow/late/civet_aie_repair.tcl
source $::env(CIVET_ROOT)/flow/civet_aie/pre_resize.tcl

# Global routing capacity reserve by layer (see flow/late/civet_aie.mk).
# With the stock 25% reserve, 1,473 gcells overflowed by one to three
# tracks where each half of the stream fans in from its 40 um of pins to
# its 12 um channel.
foreach {layers adjustment} $::env(CIVET_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# When no repair runs after global routing (SKIP_INCREMENTAL_REPAIR) and
# power recovery is off, the flow's incremental route changes no net. It
# is then skipped, because it stops
# on the overflow that the first route was allowed to leave (GRT-0116),
# and with that overflow allowed it leaves no routes for the parasitics
# estimate that follows (EST-0005).
if {$::env(SKIP_INCREMENTAL_REPAIR) && [info commands civet_flow_global_route] eq ""} {
  rename global_route civet_flow_global_route
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "civet: global_route $args skipped, no net has changed"
      return
    }
    civet_flow_global_route {*}$args
  }
}
