include = ["signoff/thirlmere_lag_1ghz.limits.toml", "signoff/thirlmere_lag_1ghz.common.toml"]
# The 1 GHz speed grade: the block's function (the frozen RTL, reference model and testbench with
# the patch sets in eco/ applied to the copies under build/src), built in full from synthesis at
# 1,000 ps to GDS with its own outline
design = "designs/thirlmere_lag_1ghz.json"

[files]
synth = "build/thirlmere_lag_1ghz/synth/synth.v"
def = "build/thirlmere_lag_1ghz/final/final.def"
gds = "build/thirlmere_lag_1ghz/final/final.gds"

# FAULTS
# The block's RTL faults reach the bench through the patched copy, which make writes again
[[fault]]
patch = "tests/faults/flowlet_bypass.patch"
build = "make sources"
fails = "bench:run/test=flowlet"

[[fault]]
patch = "tests/faults/startup_pop.patch"
build = "make sources"
fails = "bench:run/test=startup"
