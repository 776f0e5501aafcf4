# Global routing set-up
# Hook: PRE_GLOBAL_ROUTE_TCL.

source [file join [file dirname [info script]] rules_setup.tcl]

# Capacity by layer
# The floorplan's flat 0.3 left Metal2 38% full at global route (run 03), and
# a crowded Metal2 is what slows the detailed router. Metal2 and Metal3 keep
# room for pin access, and the upper layers take the long nets. Metal5 gets
# no adjustment, because its reserved-track obstructions and straps already
# take a quarter of it, and with 0.15 on top it held 11 of the 19 overflows
# of run 07.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

