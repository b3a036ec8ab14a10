# MACROS AND PINS
# The block's placement of macros and pins, spread by the register port gap of the setup
source [file join $flow_dir thirlmere_lag floorplan.tcl]
