# CLOCK PLAN
# The block's clock plan, tree and repair margins. Before routing, hold repair pads only the ends
# that miss the margin: in the block, its repair at the global-route stage padded ends that met
# it, and the recovery ECO found almost all of those buffers unneeded on the routed wires.
source [file join [file dirname [info script]] .. thirlmere_lag clock.tcl]
set hold_repair_missed_only 1
