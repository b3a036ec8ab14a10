THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck

# Synthesis: file list, SDC, output folder
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS)

# Layout stage: script and log
pnr_run = $(PNR) $(1) > $(2) 2>&1
