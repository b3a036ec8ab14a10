SIM_THREADS ?= 4

# Command of the simulation checks, with {files} (a file list) and {top} for the script to fill in.
# The kit's cell models run without their specify blocks: zero delay, no timing checks.
SIM_CHECK_COMMAND = $(SIM) -nospecify --threads $(SIM_THREADS) -f {files} --top {top}

# Behavioural cell models of the kit
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Command of the bench runs with the bound checks, with {plusargs} as well. The script runs four
# side by side, so each takes one thread to simulate and one to build.
SIM_BENCH_COMMAND = $(SIM) -nospecify --threads 1 --build-threads 1 -f {files} --top {top} {plusargs}
