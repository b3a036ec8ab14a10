# DESIGN
# The 64-queue derivative: the block's settings, of which only those below differ. The RTL top
# module is the block's, built with 8 queues per link by the define in the design description.
source [file join [file dirname [info script]] .. thirlmere_lag setup.tcl]
set design thirlmere_lag_q64
set cell_estimate 73000 ;# the specification's estimate with 64 queues

# FLOORPLAN
# The outline follows from this netlist at the block's 53 % and 3:2. The wider rows keep the
# macros' order, orientations and reserved-track period; the extra width goes to the scheduler
# strip, a register port gap wide enough for tapped rows, and gaps between the macro pairs.
set east_strip 24.0 ;# eight queues a scheduler, and the output register
set core_size {224.856 149.85} ;# frozen with the derivative's 1.2 netlist, 4,164 sites by 555 rows
set register_port_gap 19.0 ;# flowlet to queue group: a tapped row, two halos and the rounding onto the period
