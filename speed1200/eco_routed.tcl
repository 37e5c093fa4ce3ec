# The speed grade's swaps again on the extraction of the eco stage's own route
# (ECO_ROUTED_TCL, flow/flow.mk): the same sessions as the first swaps, by flow/eco.tcl.
# A route from scratch of the eco database (flow/eco_route.tcl, scope all) moves slack: in
# run mend1200b the speed grade's rerouted database read func setup -4.8 ps at SS and hold
# -3.2 ps at FF in the flow's own sessions, where the swaps had left +4.0 and +4.9 ps before
# the route. Swaps change no wire, so these sessions need no further route.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco.tcl]
