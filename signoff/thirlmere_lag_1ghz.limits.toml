kind = "block"
kit = "asap7"
cells = 100000 # twice the estimate of about 50,000 at 1 GHz, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's macro power is at full rate at 900 MHz, scaled here to full rate at 1 GHz
[power.macro_mw]
fakeram7_256x34 = 1.667
fakeregfile_128x64 = 2.222
fakeregfile_64x64 = 2.222

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PORT BUDGETS
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["deq_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_enq_per_kcycle"
min = 1000

[[goal]]
figure = "bench_deq_per_kcycle"
min = 1000

[[goal]]
figure = "bench_idle_latency_cycles"
max = 10

# OUTLINE
# The 3:2 outline at 53% starting utilization of the grade's netlist frozen with 48,692 cells: standard cells
# (7,094.8 um2) and its 24 macros (7,120.3 um2), core 200.556 x 133.65 um, die 202.716 x 135.810 um
[[goal]]
figure = "die_area_um2"
max = 27540
