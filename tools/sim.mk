SIM_THREADS ?= 4

# Command of the simulation checks, with {files} (a file list) and {top} for the script to fill in.
# The kit's cell models run without their specify blocks: zero delay, no timing checks.
SIM_CHECK_COMMAND = $(SIM) -nospecify --threads $(SIM_THREADS) -f {files} --top {top}

# Behavioural cell models of the kit
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
