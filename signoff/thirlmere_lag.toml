include = ["signoff/thirlmere_lag.limits.toml", "signoff/thirlmere_lag.common.toml"]
# The block's function is the frozen RTL, reference model and testbench with the patch sets in eco/
# applied to the copies under build/src, which make writes again after a fault patch
design = "design.json"

[files]
synth = "build/thirlmere_lag/synth/synth.v"
def = "build/thirlmere_lag/final/final.def"
gds = "build/thirlmere_lag/final/final.gds"

# FAULTS
# A descriptor that follows its flowlet's previous one must see that decision through the bypass
[[fault]]
patch = "tests/faults/flowlet_bypass.patch"
build = "make sources"
fails = "bench:run/test=flowlet"

# The first 64 returns of each link are its start-up allowance and pop no pick
[[fault]]
patch = "tests/faults/startup_pop.patch"
build = "make sources"
fails = "bench:run/test=startup"

# Macro taps sized and hung without the macros' internal latency. The clock tree is rebuilt from
# the stitched database, and make must not look behind it.
[[fault]]
patch = "tests/faults/macro_tap_latency.patch"
build = "make cts THREADS=4 -o build/thirlmere_lag/stitch/stitch.odb"
needs = ["build/thirlmere_lag/stitch/stitch.odb", "build/thirlmere_lag/cts/cts.odb", "build/thirlmere_lag/floorplan/floorplan.odb"]
command = "make check_clock_tree THREADS=4 -o build/thirlmere_lag/stitch/stitch.odb"
says = "clock tree target failed: clk_skew_ff_ps"
