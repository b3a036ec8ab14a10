include = ["signoff/thirlmere_lag_q64.limits.toml", "signoff/thirlmere_lag.common.toml"]
# The 64-queue derivative: the block's function built with 8 queues per link by the define in its
# design description, with the block's modes, crossings, macros, scan and power
design = "designs/thirlmere_lag_q64.json"

[files]
synth = "build/thirlmere_lag_q64/synth/synth.v"
def = "build/thirlmere_lag_q64/final/final.def"
gds = "build/thirlmere_lag_q64/final/final.gds"

# FAULTS
# The block's faults, which all apply: the sources are the same, and the derivative's clock tree is
# built by the same stage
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
build = "make cts DESIGN=thirlmere_lag_q64 THREADS=4 -o build/thirlmere_lag_q64/stitch/stitch.odb"
needs = ["build/thirlmere_lag_q64/stitch/stitch.odb", "build/thirlmere_lag_q64/cts/cts.odb", "build/thirlmere_lag_q64/floorplan/floorplan.odb"]
command = "make check_clock_tree DESIGN=thirlmere_lag_q64 THREADS=4 -o build/thirlmere_lag_q64/stitch/stitch.odb"
says = "clock tree target failed: clk_skew_ff_ps"
