# Global-route capacity by layer

# The platform derates every layer by 25%. Clock leaf nets are routed as
# signals (the global router keeps its clock layer range for nets that reach
# no register), and on r5 they took the long way on M2 and M3 where those
# layers crowd, while M4 to M6 stayed 8 to 16% used: a leaf net of twelve
# registers ran 165 um, 158 of them on M2 and M3, with 105 ps of slew. With
# M2 derated by 50%, M3 by 40% and the rest by 15%, the same tree routed
# globally spread 62.0 ps instead of 116.3 ps, and that net took 79 um
# (trial a1 in runs/r5_clock_tree.rst). M4 and M5 are derated by 8%: at 15%
# the global route of r13's first tree kept 526 overflows, 511 on M5, at the
# corners of the output banks near y = 85 um, where vertical routes pass
# between the staggered macros, while M4 and M5 were 24% used; at 8% the
# same tree routed with none by the eleventh of 30 congestion iterations
# (runs/r13_release.rst). The flow sources this before global routing
# (PRE_GLOBAL_ROUTE_TCL) and before the clock tree's trial route.
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.08
set_global_routing_layer_adjustment M5 0.08
