# MACRO CLOCK PINS
set macro_clock clk
# Internal clock latency assumed for each macro (ps) and its clock pins. A macro pin is reached
# early by its latency, so that the macro's own clock lands with the flops'.
set macro_clocks {
  fakeregfile_128x64 {60 {rclk wclk}}
  fakeram7_256x34 {90 {clk}}
  fakeregfile_64x64 {60 {rclk wclk}}
}

# TREE
# LVT buffers only, so that every branch has the same polarity. M5 clock wires have a third of
# the estimate's default resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_skew 40 ;# ps across the flops, half the limit, for the macro taps
set clock_sink_slew 50 ;# ps at the register pins, under sign-off's 60 at typical

# MACRO BRANCH
# The register tree's root waits behind these buffers, and the macro branch starts ahead of them
set register_tree_delay {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_branch_root BUFx24_ASAP7_75t_L
# Tap drives to choose from, the strongest first guess. Weaker taps would add delay only by a slow
# edge, against the clock-pin slew limit.
set macro_tap_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tap_sizing_rounds 3

# MACRO GROUPS
# The root's one wire to all the taps takes as long at FF as at SS while the register tree's cells
# speed up, which left the descriptor banks' counted arrival 40 to 58 ps after the flops' mean at
# FF and the tree stage's estimated skew at FF over the limit. A buffer for each quarter of the
# macro field carries the register files' taps, and a third sizing round lets the taps follow. The
# descriptor banks' internal latency is 30 ps longer than the register files', so their taps stay
# on the root, a buffer ahead of the register files'.
set macro_group_buffer BUFx16f_ASAP7_75t_L
set macro_group_skip {fakeram7_256x34}

# LIMITS
set insertion_limit 350 ;# ps at the slow corner
set skew_limit 80 ;# ps, flops and macros with their internal latency

# REPAIR
set hold_margin 5 ;# ps at both corners
set hold_repair_missed_only 0 ;# 1 pads only the ends under the margin, before routing
