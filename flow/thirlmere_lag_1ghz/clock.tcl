# CLOCK PLAN
# The block's clock plan, tree and repair margins
source [file join [file dirname [info script]] .. thirlmere_lag clock.tcl]
