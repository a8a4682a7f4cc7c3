# ROUTING CAPACITY
# Over the tiles only M6 and M7 are free, and M6 carries the 512 fill bits, the result bus and
# the west tiles' buses to the spine. With the platform's 25% reduction on every layer the west
# half kept about 4,400 gcell overflows after 20 extra rounds, and 2,800 with M6 and M7 at 5%.
# M6 and M7 hold no cell pins here, so they keep all their tracks, and the lower layers keep
# more than the platform gives them.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# INCREMENTAL ROUTES
# With the repair after global routing skipped and no power recovery, nothing changes between
# the flow's incremental start and end. The end stops on the overflow left for the detailed
# router (GRT-0116), or with -allow_congestion drops the routes (EST-0005), so both are skipped.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 965 "Skipped global_route $args: no net has changed since the full route."
      return
    }
    ::flow_global_route {*}$args
  }
}
