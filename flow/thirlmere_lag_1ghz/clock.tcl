# CLOCK PLAN
# The block's clock plan, tree and repair margins. Before routing, hold repair pads only the ends
# that miss the margin, as in the derivative: padding ends that already met it left the grade
# 2,710 hold buffers and 57,548 routed cells, over the project's cell bound of 57,500.
source [file join [file dirname [info script]] .. thirlmere_lag clock.tcl]
set hold_repair_missed_only 1
