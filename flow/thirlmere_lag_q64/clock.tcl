# CLOCK PLAN
# The block's clock plan, tree and repair margins. Before routing, hold repair pads only the ends
# that miss the margin: in the block, its repair at the global-route stage padded ends that met
# it, and the recovery ECO found almost all of those buffers unneeded on the routed wires.
source [file join [file dirname [info script]] .. thirlmere_lag clock.tcl]
set hold_repair_missed_only 1

# MACRO GROUPS
# With the mended netlist the block's plan left the descriptor banks' counted arrival 40 to 58 ps
# after the flops' mean at FF, the case that the grade's plan settles: the root's one wire to all
# the taps takes as long at FF as at SS. The grade's quarter buffers carry the register files'
# taps, and the banks stay on the root.
set macro_group_buffer BUFx16f_ASAP7_75t_L
set tap_sizing_rounds 3
set macro_group_skip {fakeram7_256x34}
