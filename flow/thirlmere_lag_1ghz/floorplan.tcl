# MACROS AND PINS
# The block's placement of macros and pins
source [file join $flow_dir thirlmere_lag floorplan.tcl]
