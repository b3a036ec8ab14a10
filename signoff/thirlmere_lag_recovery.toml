include = ["signoff/thirlmere_lag.limits.toml", "signoff/thirlmere_lag.common.toml",
  "signoff/thirlmere_lag_recovery.removed.toml"]
design = "design.json"

[files]
synth = "build/thirlmere_lag/synth/synth.v"
def = "build/thirlmere_lag/recovery/recovery.def"
gds = "build/thirlmere_lag/recovery/recovery.gds"

# FROZEN
# The released layout is the start. Only the hold buffers that the recovery removed may differ, and
# the fill and the wires of the nets that reach their loads; the removed buffers stand in the
# included list.
[frozen]
start = "build/thirlmere_lag/final/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "hold buffers that the recovery stage found unneeded on the routed wires, at SS and FF in func and shift, are removed"

# GOALS
# Release 1.0 had 8,598.35 um2 of cells and 156.934 mW
[[goal]]
figure = "cell_area_um2"
max = 8598.35

[[goal]]
figure = "power_mw"
max = 156.934

# FAULTS
# The RTL faults of the released configuration apply unchanged, since the recovery keeps the RTL. Its
# clock-tree fault rebuilds the tree from the stitched database, which the recovery never does: the
# frozen clock tree stands in for it here.
[[fault]]
patch = "tests/faults/flowlet_bypass.patch"
fails = "bench:run/test=flowlet"

[[fault]]
patch = "tests/faults/startup_pop.patch"
fails = "bench:run/test=startup"

# The recovery judged with a margin of -30 ps takes out hold buffers that the routed wires need. The
# stage runs again from the released database, and make must not look behind it.
[[fault]]
patch = "tests/faults/recovery_margin.patch"
build = "make build/thirlmere_lag/recovery/recovery.odb THREADS=4 -o build/thirlmere_lag/final/final.odb"
needs = ["build/thirlmere_lag/final/final.odb"]
fails = "slack"
