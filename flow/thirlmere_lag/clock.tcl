# MACRO CLOCK PINS
set macro_clock clk
# Internal clock latency assumed for each macro (ps) and its clock pins. A macro pin is tapped
# off the register tree early by its latency, so that the macro's own clock lands with the flops'.
set macro_clocks {
  fakeregfile_128x64 {60 {rclk wclk}}
  fakeram7_256x34 {90 {clk}}
  fakeregfile_64x64 {60 {rclk wclk}}
}

# TREE
# LVT buffers only, so that every branch has the same polarity and the taps can be
# taken from any level. M5 clock wires have a third of the estimate's default resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_skew 40 ;# ps across the flops, half the limit, for the macro taps
set clock_sink_slew 50 ;# ps at the register pins, under sign-off's 60 at typical

# Macro taps: the buffer, how far from its pin a tap may stand, how many taps one tree net may
# feed, the tap's delay at SS and FF before it is measured, and what each um to the pin adds
set macro_tap_buffer BUFx4_ASAP7_75t_L
set macro_tap_reach 45.0
set taps_per_net 2
set tap_base_delay {25.0 14.0}
set tap_wire_delay {0.4 0.2}
set tap_rounds 3
set clock_tap_tolerance 10 ;# ps off the flops' mean at either corner before a tap moves
set insertion_limit 350 ;# ps at the slow corner
set skew_limit 80 ;# ps, flops and macros with their internal latency

# REPAIR
set hold_margin 5 ;# ps at both corners
