# Top global routing settings

source [file join [file dirname [info script]] .. common route_settings.tcl]

# Give the router more rounds, and let it hand the last few overflows beside engine 0's east
# pins to the detailed router rather than stop. Its first routing left 10 of 2.7 million
# resources over after 30 rounds, all between the engine's LLR pins, the stage lane and the
# collector.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 20 -allow_congestion -verbose"

# Skip the repair after global routing. With both corners loaded, the repair reads axil_clk
# with the slow corner's latency up to the divider, saw hold at -1.07 ns into the register
# file where the fast corner alone has none, and made no progress in 15 minutes. The repair
# after the tree has already run, and sign-off judges what is left one corner at a time.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Give Metal2 and Metal3 back a little of the room that the shared settings keep for pin
# access. With 0.65 and 0.5 the top ended with one overflow on Metal2 after 100 rounds, and
# the flow's incremental routing after power recovery stops on any overflow (GRT-0116).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
