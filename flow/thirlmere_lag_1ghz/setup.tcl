# DESIGN
# The 1 GHz speed grade: the block's settings, of which only those below differ. The RTL is the
# block's patched copy, with the block's top module. The outline is the one that followed from this
# configuration's netlist of release 1.4 at the block's 53 % and 3:2 (3,714 sites by 495 rows).
source [file join [file dirname [info script]] .. thirlmere_lag setup.tcl]
set design thirlmere_lag_1ghz
set core_size {200.556 133.65}
