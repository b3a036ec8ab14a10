# CLOCK PLAN
# The block's clock plan, tree and repair margins
source [file join [file dirname [info script]] .. thirlmere_lag clock.tcl]

# MACRO GROUPS
# At 1,000 ps the block's plan left the descriptor banks' counted arrival 35 to 58 ps after the
# flops' mean at FF: their branch spends 25 to 49 ps in the root's one wire to all 40 taps, which
# takes as long at FF as at SS while the register tree's cells speed up. A buffer for each quarter
# of the macro field shortens that wire, and a third sizing round lets the taps follow.
set macro_group_buffer BUFx16f_ASAP7_75t_L
set tap_sizing_rounds 3
# The descriptor banks' internal latency is 30 ps longer than the register files', so their taps
# stay on the root, a buffer ahead of the register files'
set macro_group_skip {fakeram7_256x34}
