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

# Every tool above must be installed
TOOL_COMMANDS = $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))
.PHONY: tool_check
tool_check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
