# POST-ROUTE HOLD
# The block's post-route hold repair
source [file join [file dirname [info script]] .. thirlmere_lag eco.tcl]
