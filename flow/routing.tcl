# Global-route capacity
# With 0.3 on Metal3 and 0.1 on Metal5 the global route ended with 8 overflows, one track
# each, in the gcells at the ends of the bank pairs, and every incremental reroute of the
# repair stage then searched for a way round them (run r15a). With 0.25 and 0.05 the
# route ends clean in 5 minutes instead of 12, with 2% less wire (run r15b).
set global_route_adjustment {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.05}
