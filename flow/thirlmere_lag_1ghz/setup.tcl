# DESIGN
# The 1 GHz speed grade: the block's settings, of which only those below differ. The RTL is the
# status configuration's patched copy, with the block's top module; the outline follows from this
# configuration's own netlist at the block's 53 % and 3:2.
source [file join [file dirname [info script]] .. thirlmere_lag setup.tcl]
set design thirlmere_lag_1ghz
