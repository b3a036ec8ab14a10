include = ["signoff/thirlmere_lag.limits.toml", "signoff/thirlmere_lag.common.toml",
  "signoff/thirlmere_lag_status.changed.toml"]
# Release 1.1 with sticky error flags in STATUS, made as a functional ECO on its routed layout. The
# RTL, reference model and testbench are the frozen ones with the patch set eco/*.patch applied, in
# copies that make writes under the build folder.
design = "designs/thirlmere_lag_status.json"

[files]
synth = "build/thirlmere_lag_status/synth/synth.v"
def = "build/thirlmere_lag/status/status.def"
gds = "build/thirlmere_lag/status/status.gds"

# FROZEN
# The 1.1 layout is the start. The logic changes, so it is not kept; pins, outline, placement and
# the clock tree are. The new clock gate and flags stand in the included list.
[frozen]
start = "build/thirlmere_lag/recovery/recovery.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the status flags add nine flops and their clock gate, which hangs on the ungated clock net of the register file's read-data gate"

# FAULTS
# The block's RTL faults reach the bench through the patched copy, which make writes again
[[fault]]
patch = "tests/faults/flowlet_bypass.patch"
build = "make status_src"
fails = "bench:run/test=flowlet"

[[fault]]
patch = "tests/faults/startup_pop.patch"
build = "make status_src"
fails = "bench:run/test=startup"

# The ECO run again with the flags' gate on the read-data gate's output, a gated clock: the flags
# then take an event only in an access cycle. The stage starts from the recovered database, and
# make must not look behind it.
[[fault]]
patch = "tests/faults/status_gated_clock.patch"
build = "make build/thirlmere_lag/status/status.gds THREADS=4 -o build/thirlmere_lag/recovery/recovery.odb"
needs = ["build/thirlmere_lag/recovery/recovery.odb", "build/thirlmere_lag/scan/chains.txt", "build/thirlmere_lag_status/synth/synth.v"]
fails = "equiv"

# GOALS
# The patched synthesis adds ten registers (the flags and their gate, 3.54 um2 as scan flops) with
# 79 cells of fan-in (7.98 um2), as make status_cone counts them. The read path needs at most two
# cells a flag (18, 1.57 um2 of OR2x2), and hold on the new paths at most 13 BUFx2 (0.95 um2):
# 120 cells and 14.04 um2 in all.
[[goal]]
figure = "cells_added"
max = 120

# Release 1.1 had 8,471.72 um2 of cells and 156.905 mW (run SO7). The new cells may add their
# 14.04 um2, and power in proportion to that area: 0.166%, or 0.26 mW.
[[goal]]
figure = "cell_area_um2"
max = 8485.76

[[goal]]
figure = "power_mw"
max = 157.165
