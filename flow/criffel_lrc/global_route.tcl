# Placement estimated routability with the adjustments of routing.tcl. Once
# the straps' via stacks leave the spine's tracks free, Metal2 needs less
# derating there, and the router gets a fifth of its tracks held back
# rather than a quarter.
set_global_routing_layer_adjustment Metal2 0.20

source [file join [file dirname [info script]] diodes.tcl]
