# Global routing capacity of the top at the route stage
#
# With the clock tree's delay and hold buffers in (top-12), M6 overflowed by
# at most 2 tracks (224 in all) under the placement's 0.25 reduction, while
# it was 16% used overall. The route stage reserves less of M6, which
# carries the spine's long horizontal wires. The overflow that remains lies
# at the scan ports under the south slices, where M6 has no capacity at all.
set_global_routing_layer_adjustment M6 0.10
