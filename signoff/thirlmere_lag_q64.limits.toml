kind = "block"
kit = "asap7"
cells = 146000 # twice the estimate of about 73,000 with 64 queues, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x34 = 1.5
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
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
# The 3:2 outline at 53% starting utilization of the derivative's netlist, frozen with 73,039 cells
# (10,741.3 um2) and its 24 macros (7,120 um2): core 224.86 x 149.85 um, die 227.02 x 152.01 um
[[goal]]
figure = "die_area_um2"
max = 34510
