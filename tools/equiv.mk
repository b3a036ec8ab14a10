EQUIV_SCRIPT = tools/equiv.tcl
EQUIV_WALL_SECONDS ?= 900
EQUIV_REMOVED_PORTS = scan_out

# Netlist of a layout database, and its copy for the check in folder/in: database, folder
equiv_netlist = PLACED_ODB=$(1) NETLIST=$(2)/netlist.v NETLIST_COPY=$(2)/in/net.v \
  REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" $(PNR) scripts/write_netlist.tcl > $(2)/netlist.log 2>&1

# RTL against folder/in/net.v, run in folder: file list, folder
equiv_run = tclsh $(EQUIV_SCRIPT) $(1) $(2) "$(EQUIV_REMOVED_PORTS)" $(THREADS) $(EQUIV_WALL_SECONDS)

# Exit code of a check that proved the designs different
EQUIV_DIFFERENT = 1
