# ======================================================================
# ssm_engine_route.tcl
# laypnr finish of the top's detailed routing
# ======================================================================

# detailed_route stops with markers left where the bus band is full, and
# the flow then finds nets unrouted. finish_route mends what it can of
# these and reports the count that remains.
puts "Markers left after finish_route: [finish_route]"
