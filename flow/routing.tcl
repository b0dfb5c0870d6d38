# Global-route capacity
# With 0.25 on Metal3 and 0.05 on Metal5 the global route ends without overflow in 5
# minutes and repair on it reads 0.7 ns better than on the route with 0.3 and 0.1 (runs
# r15b and r15a), but the detailed router could not finish on those guides: 7,448
# markers after six iterations (run r15c). On guides with 0.3 and 0.1 run r14d's
# detailed route ended clean, with 8 overflows left by the global route, so those are
# the values here. The repair stage allows congestion on its incremental reroutes.
set global_route_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
