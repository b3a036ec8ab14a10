include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/layout.mk

DESIGN ?= thirlmere_lag
# The build folder follows the configuration, also in a make that another started for a derivative
BUILD_DIR = build/$(DESIGN)
# The 1 GHz speed grade has constraints of its own, which set its core period in both modes
GRADE = thirlmere_lag_1ghz
CONSTRAINTS_DIR = $(if $(filter $(GRADE),$(DESIGN)),constraints/$(GRADE),constraints)
# A make started by another gets its SDC_FILE, so the grade sets its own over it
ifeq ($(DESIGN),$(GRADE))
SDC_FILE = $(CONSTRAINTS_DIR)/func.sdc
endif
SDC_FILE ?= constraints/func.sdc

# SOURCES
# The function is the frozen RTL, reference model and testbench with three patch sets applied to
# copies, in this order: the status flags of release 1.3 (eco/status_*.patch), the order and latency
# mend of release 1.5 (eco/mend_*.patch), and the slot claim and lane at the queue manager's input
# (eco/admission_*.patch). Every configuration builds from the copies, which are made again
# whenever the content of a source or a patch changes.
SOURCE_DIR = build/src
SOURCE_PATCHES = $(sort $(wildcard eco/status_*.patch)) $(sort $(wildcard eco/mend_*.patch)) \
  $(sort $(wildcard eco/admission_*.patch))
SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh model/*.sv)) $(SOURCE_PATCHES)
RTL_FILES = $(addprefix $(SOURCE_DIR)/,$(wildcard rtl/*.sv))
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export DESIGN BUILD_DIR SDC_FILE FLOW_HOME

# CONFIGURATION
# DESIGN names a configuration: its flow folder, build folder and sign-off configuration. Its design
# description is design.json for the block, designs/DESIGN.json for the derivative and the grade, which
# gives the RTL top module and the project defines that synthesis and the equivalence check build it with.
DESIGN_JSON = $(firstword $(wildcard designs/$(DESIGN).json) design.json)
RTL_TOP := $(shell tclsh scripts/design_field.tcl $(DESIGN_JSON) top)
RTL_DEFINES := $(shell tclsh scripts/design_field.tcl $(DESIGN_JSON) defines)
ifeq ($(RTL_TOP),)
$(error no top module in $(DESIGN_JSON))
endif
export RTL_TOP RTL_DEFINES

# A derivative's setup starts from the block's
FLOW_SETUP = $(sort flow/thirlmere_lag/setup.tcl flow/$(DESIGN)/setup.tcl)
# Every stage reads the functional constraints
FLOW_COMMON = flow/lib/kit.tcl flow/lib/common.tcl $(FLOW_SETUP) tools/tools.mk $(SDC_FILE)
FLOORPLAN_PLAN = $(sort flow/thirlmere_lag/floorplan.tcl flow/$(DESIGN)/floorplan.tcl)
CLOCK_PLAN = $(sort flow/thirlmere_lag/clock.tcl flow/$(DESIGN)/clock.tcl)
ECO_PLAN = $(sort flow/thirlmere_lag/eco.tcl flow/$(DESIGN)/eco.tcl)

.PHONY: all synth floorplan grid scan place stitch cts grt route repair final gds picture route_picture \
  check_floorplan check_floorplan_bad equiv equiv_bad check_place check_place_bad early test ci readme_picture \
  scan_sim scan_sim_bad four_state four_state_netlist four_state_bad check_targets check_targets_bad \
  check_clock_tree clock_report handoff check_lef check_lef_bad margin_report bench_checks \
  proof_release_buffer proof_release_buffer_bad signoff \
  layout_checks power_classes hold_gap drr_path check_queue_build check_queue_build_bad ci_derivative bench_runs_bad \
  sources mend_before admission_before cone_timing ci_grade clean FORCE
all: place picture check_floorplan

# INPUT HASHES
# A stage reruns only when the content of its inputs changes: each stage's hash file is
# rewritten only when the sum differs, and the stage depends on that file alone.
INPUTS_synth = $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) flow/lib/kit.tcl tools/tools.mk $(DESIGN_JSON)
INPUTS_floorplan = $(BUILD_DIR)/synth/synth.v $(SDC_FILE) $(FLOW_COMMON) flow/lib/floorplan.tcl $(FLOORPLAN_PLAN)
INPUTS_grid = $(BUILD_DIR)/floorplan/floorplan.odb $(FLOW_COMMON) flow/lib/grid.tcl
INPUTS_scan = $(BUILD_DIR)/grid/grid.odb $(FLOW_COMMON) flow/lib/scan.tcl
INPUTS_place = $(BUILD_DIR)/scan/scan.odb $(FLOW_COMMON) flow/lib/place.tcl
INPUTS_stitch = $(BUILD_DIR)/place/place.odb $(FLOW_COMMON) flow/lib/stitch.tcl
INPUTS_cts = $(BUILD_DIR)/stitch/stitch.odb $(FLOW_COMMON) flow/lib/cts.tcl $(CLOCK_PLAN) $(LAYOUT_HOOKS)
INPUTS_grt = $(BUILD_DIR)/cts/cts.odb $(FLOW_COMMON) flow/lib/grt.tcl $(CLOCK_PLAN) $(LAYOUT_HOOKS)
INPUTS_route = $(BUILD_DIR)/grt/grt.odb $(FLOW_COMMON) flow/lib/route.tcl $(CLOCK_PLAN)
INPUTS_repair = $(BUILD_DIR)/route/route.odb $(FLOW_COMMON) flow/lib/repair.tcl $(CLOCK_PLAN) $(ECO_PLAN) $(LAYOUT_HOOKS)
INPUTS_final = $(BUILD_DIR)/repair/repair.odb $(FLOW_COMMON) flow/lib/final.tcl

$(BUILD_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
synth: $(BUILD_DIR)/synth/synth.v
$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/synth/inputs.sha256
	printf '%s\n' $(abspath $(RTL_FILES)) > $(@D)/files.f
	$(call synth_run,$(@D)/files.f,$(SDC_FILE),$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

define stage_rule
$(1): $(BUILD_DIR)/$(1)/$(1).odb
$(BUILD_DIR)/$(1)/$(1).odb: $(BUILD_DIR)/$(1)/inputs.sha256
	$$(call pnr_run,flow/lib/$(1).tcl,$(BUILD_DIR)/$(1)/$(1).log) || { tail -20 $(BUILD_DIR)/$(1)/$(1).log; exit 1; }
endef
$(foreach stage,floorplan grid scan place stitch cts grt route repair final,$(eval $(call stage_rule,$(stage))))

# Configurations built side by side share the copies, so each make writes its own temporary sum
$(SOURCE_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SOURCE_INPUTS) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

sources: $(SOURCE_DIR)/applied.sha256
$(SOURCE_DIR)/applied.sha256: $(SOURCE_DIR)/inputs.sha256
	rm -rf $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/model
	cp -r rtl tb model $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(SOURCE_DIR) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	cp $< $@

$(BUILD_DIR)/synth/inputs.sha256: $(SOURCE_DIR)/applied.sha256

# A stage's hash needs the previous stage's result first
$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/synth.v
$(BUILD_DIR)/grid/inputs.sha256: $(BUILD_DIR)/floorplan/floorplan.odb
$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/grid/grid.odb
$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/scan/scan.odb
$(BUILD_DIR)/stitch/inputs.sha256: $(BUILD_DIR)/place/place.odb
$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/stitch/stitch.odb
$(BUILD_DIR)/grt/inputs.sha256: $(BUILD_DIR)/cts/cts.odb
$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/grt/grt.odb
$(BUILD_DIR)/repair/inputs.sha256: $(BUILD_DIR)/route/route.odb
$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/repair/repair.odb

# The chain list is written by the stitch stage
$(BUILD_DIR)/scan/chains.txt: $(BUILD_DIR)/stitch/stitch.odb

# GDS
# The fakeram and fakeregfile macros have no layout in the kit, so their cells stay empty
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(PLATFORM_DIR)/lef/fake*.lef)
# DEF and output
gds_merge = klayout -zz -rd DEF=$(abspath $(1)) -rd OUT=$(abspath $(2)) \
  -rd LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd LEFS="$(LAYOUT_LEFS)" -rd CELLS="$(CELL_GDS)" \
  -rd ALLOW_EMPTY='fake.*' -r flow/lib/gds.py > $(dir $(2))gds.log 2>&1 || { tail -20 $(dir $(2))gds.log; exit 1; }

gds: $(BUILD_DIR)/final/final.gds
$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/final.odb flow/lib/gds.py
	$(call gds_merge,$(BUILD_DIR)/final/final.def,$@)

# LAYOUT UNDER CHECK
# The target checks, margin report, clock report and hand-off views read the final database, or with
# LAYOUT_STAGE another stage's, whose reports then go under its own folder
LAYOUT_STAGE ?= final
LAYOUT_ODB = $(BUILD_DIR)/$(LAYOUT_STAGE)/$(LAYOUT_STAGE).odb
LAYOUT_DEF = $(BUILD_DIR)/$(LAYOUT_STAGE)/$(LAYOUT_STAGE).def
LAYOUT_GDS = $(BUILD_DIR)/$(LAYOUT_STAGE)/$(LAYOUT_STAGE).gds
LAYOUT_PICTURE = $(BUILD_DIR)/$(LAYOUT_STAGE)/$(LAYOUT_STAGE).png
LAYOUT_REPORTS = $(if $(filter final,$(LAYOUT_STAGE)),$(BUILD_DIR),$(BUILD_DIR)/$(LAYOUT_STAGE))
export LAYOUT_STAGE

# PICTURE AND CHECKS
picture: $(BUILD_DIR)/place/place.png
$(BUILD_DIR)/place/place.png: $(BUILD_DIR)/place/place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=place $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1

route_picture: $(LAYOUT_PICTURE)
$(BUILD_DIR)/final/final.png $(BUILD_DIR)/recovery/recovery.png $(BUILD_DIR)/status/status.png: $(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(notdir $*) $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1

# The README's picture, reduced from the routed picture; a derivative's goes beside it
DOC_SUFFIX = $(patsubst thirlmere_lag%,%,$(DESIGN))
readme_picture: $(LAYOUT_PICTURE)
	convert $< -resize 640x -colors 64 -strip doc/images/layout$(DOC_SUFFIX).png

check_floorplan: $(BUILD_DIR)/place/place.odb
	PLACED_DEF=$(BUILD_DIR)/place/place.def FLOORPLAN_DEF=$(BUILD_DIR)/floorplan/floorplan.def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl < /dev/null > $(BUILD_DIR)/check_floorplan.log 2>&1 \
	  || { grep -v INFO $(BUILD_DIR)/check_floorplan.log; exit 1; }
	grep "^floorplan check" $(BUILD_DIR)/check_floorplan.log

# The check must fail on a floorplan that breaks every rule
check_floorplan_bad:
	mkdir -p $(BUILD_DIR)
	if PLACED_DEF=tests/cases/bad_floorplan.def FLOORPLAN_DEF=tests/cases/bad_floorplan.def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl < /dev/null > $(BUILD_DIR)/check_floorplan_bad.log 2>&1; \
	  then echo "floorplan check passed a bad floorplan"; exit 1; fi
	grep -c "^FAIL" $(BUILD_DIR)/check_floorplan_bad.log

# CI GATES
# Last database of the CI flow: placed, with the chains stitched
CI_STAGE ?= stitch
CI_ODB = $(BUILD_DIR)/$(CI_STAGE)/$(CI_STAGE).odb

# EQUIVALENCE
# The checker refuses paths through symbolic links, so it runs in the resolved build folder
EQUIV_DIR = $(shell mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P)/equiv
EQUIV_BAD_DIR = $(shell mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P)/equiv_bad

$(BUILD_DIR)/equiv/in/net.v: $(CI_ODB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(call equiv_netlist,$<,$(BUILD_DIR)/equiv) || { tail -20 $(BUILD_DIR)/equiv/netlist.log; exit 1; }

$(BUILD_DIR)/equiv/files.f: $(RTL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

equiv: $(BUILD_DIR)/equiv/in/net.v $(BUILD_DIR)/equiv/files.f
	$(call equiv_run,$(BUILD_DIR)/equiv/files.f,$(EQUIV_DIR))

# The check must find a netlist with one gate changed different from the RTL
equiv_bad: $(BUILD_DIR)/equiv/in/net.v $(BUILD_DIR)/equiv/files.f
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)/in
	tclsh tests/cases/swap_gate.tcl $(BUILD_DIR)/equiv/in/net.v $(EQUIV_BAD_DIR)/in/net.v
	$(call equiv_run,$(BUILD_DIR)/equiv/files.f,$(EQUIV_BAD_DIR)); status=$$?; \
	  if [ $$status -ne $(EQUIV_DIFFERENT) ]; then echo "changed gate gave exit $$status, not $(EQUIV_DIFFERENT)"; exit 1; fi

# PLACEMENT CHECK
# Each mode's constraints against the placed database
MODE_SDC_FILES = $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc
check_place: $(CI_ODB)
	status=0; \
	for sdc in $(MODE_SDC_FILES); do \
	  log=$(BUILD_DIR)/check_place_$$(basename $$sdc .sdc).log; \
	  PLACED_ODB=$< SDC_FILE=$$sdc $(call pnr_run,scripts/check_place.tcl,$$log) || status=1; \
	  grep "^FAIL\|^placement check" $$log; \
	done; \
	exit $$status

# The check must fail on each kind of fault in a broken copy of the placed database
check_place_bad: $(CI_ODB)
	PLACED_ODB=$< BAD_ODB=$(BUILD_DIR)/check_place_bad.odb \
	  $(call pnr_run,tests/cases/break_place.tcl,$(BUILD_DIR)/check_place_break.log)
	if PLACED_ODB=$(BUILD_DIR)/check_place_bad.odb SDC_FILE=tests/cases/bad_place.sdc \
	  $(call pnr_run,scripts/check_place.tcl,$(BUILD_DIR)/check_place_bad.log); \
	  then echo "placement check passed a broken placement"; exit 1; fi
	for fault in "match nothing" "endpoint: probe_out" "not placed" "macro grid" "outside the core" \
	  "overlaps" "not on its net" "power grid of"; do \
	  grep -q "^FAIL.*$$fault" $(BUILD_DIR)/check_place_bad.log || { echo "missed: $$fault"; exit 1; }; \
	done
	grep -c "^FAIL" $(BUILD_DIR)/check_place_bad.log

# EARLY SIGN-OFF
early: $(CI_ODB)
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/$(CI_STAGE)/$(CI_STAGE).def --out build/signoff/early_$(DESIGN) -j 4

# SIMULATION CHECKS
# The netlist checks read the stitched netlist that CI writes for equivalence. Sign-off runs
# them again on the routed one with SIM_NETLIST=$(BUILD_DIR)/final/final.v.
SIM_DIR ?= $(BUILD_DIR)/sim
SIM_NETLIST ?= $(BUILD_DIR)/equiv/netlist.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan/chains.txt
MACRO_MODELS = $(wildcard rtl/models/*.sv)
BAD_RTL_FILES = $(addprefix $(SIM_DIR)/bad_rtl/,$(notdir $(RTL_FILES)))

$(BUILD_DIR)/final/final.v: $(BUILD_DIR)/final/final.odb
$(BUILD_DIR)/equiv/netlist.v: $(BUILD_DIR)/equiv/in/net.v

$(SIM_DIR)/cells.v: scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $(SIM_CELL_DIR) $@

# Every chain shifted in scan mode
scan_sim: $(SIM_DIR)/cells.v $(SIM_NETLIST) $(SCAN_CHAINS)
	SIM_COMMAND='$(SIM_CHECK_COMMAND)' tclsh scripts/check_scan.tcl $(SIM_NETLIST) $(SCAN_CHAINS) \
	  $(SIM_DIR)/cells.v $(SIM_DIR)/scan $(MACRO_MODELS)

# The scan check must fail on an open scan input and on two swapped stages
scan_sim_bad: $(SIM_DIR)/cells.v $(SIM_NETLIST) $(SCAN_CHAINS)
	for fault in open swap; do \
	  tclsh tests/cases/break_scan.tcl $(SIM_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan_$$fault.v $$fault || exit 1; \
	  if SIM_COMMAND='$(SIM_CHECK_COMMAND)' tclsh scripts/check_scan.tcl $(SIM_DIR)/scan_$$fault.v $(SCAN_CHAINS) \
	    $(SIM_DIR)/cells.v $(SIM_DIR)/scan_$$fault $(MACRO_MODELS) > $(SIM_DIR)/scan_$$fault.log; \
	    then echo "scan check passed a chain with a $$fault fault"; exit 1; fi; \
	  grep -q "^flop mismatch: chain 3 " $(SIM_DIR)/scan_$$fault.log || { tail -5 $(SIM_DIR)/scan_$$fault.log; exit 1; }; \
	  grep "^chain 3:" $(SIM_DIR)/scan_$$fault.log; \
	done

# No unknown control output from reset on, on the RTL and on a netlist
four_state: $(SIM_DIR)/cells.v $(RTL_FILES)
	SIM_COMMAND='$(SIM_CHECK_COMMAND)' tclsh scripts/check_four_state.tcl $(SIM_DIR)/four_state \
	  $(SIM_DIR)/cells.v $(MACRO_MODELS) $(RTL_FILES)

four_state_netlist: $(SIM_DIR)/cells.v $(SIM_NETLIST)
	SIM_COMMAND='$(SIM_CHECK_COMMAND)' tclsh scripts/check_four_state.tcl $(SIM_DIR)/four_state_netlist \
	  $(SIM_DIR)/cells.v $(MACRO_MODELS) $(SIM_NETLIST)

# The four-state check must fail on RTL whose acknowledge flop has no reset
four_state_bad: $(SIM_DIR)/cells.v $(RTL_FILES)
	tclsh tests/cases/drop_reset.tcl rtl $(SIM_DIR)/bad_rtl
	if SIM_COMMAND='$(SIM_CHECK_COMMAND)' tclsh scripts/check_four_state.tcl $(SIM_DIR)/four_state_bad \
	  $(SIM_DIR)/cells.v $(MACRO_MODELS) $(BAD_RTL_FILES) > $(SIM_DIR)/four_state_bad.log; \
	  then echo "four-state check passed RTL without a reset on reg_ack"; exit 1; fi
	grep -q "^unknown: reg_ack" $(SIM_DIR)/four_state_bad.log || { tail -5 $(SIM_DIR)/four_state_bad.log; exit 1; }
	grep "^four-state:" $(SIM_DIR)/four_state_bad.log

# SIGN-OFF TARGETS
# What the sign-off command does not measure, on the final database at SS and FF
TARGETS_DIR = $(LAYOUT_REPORTS)/targets
check_targets: $(LAYOUT_ODB)
	mkdir -p $(TARGETS_DIR)
	FINAL_ODB=$(LAYOUT_ODB) FLOORPLAN_ODB=$(BUILD_DIR)/floorplan/floorplan.odb REPORT_DIR=$(TARGETS_DIR) \
	  $(call pnr_run,scripts/check_targets.tcl,$(TARGETS_DIR)/check_targets.log); status=$$?; \
	  grep "^TARGET\|^  " $(TARGETS_DIR)/check_targets.log; exit $$status

# Clock targets on the clock tree database, with parasitics estimated from placement. Only the
# clock lines are judged, since the cell and track targets belong to the routed database.
CLOCK_TREE_DIR = $(BUILD_DIR)/clock_tree
check_clock_tree: $(BUILD_DIR)/cts/cts.odb
	mkdir -p $(CLOCK_TREE_DIR)
	PARASITICS=estimated FINAL_ODB=$< FLOORPLAN_ODB=$(BUILD_DIR)/floorplan/floorplan.odb REPORT_DIR=$(CLOCK_TREE_DIR) \
	  $(call pnr_run,scripts/check_targets.tcl,$(CLOCK_TREE_DIR)/check_targets.log) || true
	grep "^TARGET clk_\|^TARGET reg_clk_\|^  not measured" $(CLOCK_TREE_DIR)/check_targets.log || true
	status=0; \
	for target in $(CLOCK_TARGETS); do \
	  grep -q "^TARGET $$target [0-9.]* .* PASS$$" $(CLOCK_TREE_DIR)/check_targets.log || { echo "clock tree target failed: $$target"; status=1; }; \
	done; \
	exit $$status

# Each target must fail on copies of the final and floorplan databases with a fault for each: late clock
# pins on a bank and a register-port flop, a wire, via and pin on a reserved track, hold buffers, SLVT
# swaps and cells added after the outline. The added cells are unrouted, so extraction refuses the copy
# and every clock target fails as not measured; with estimated parasitics the clock targets fail on their
# figures. A macro clock pin left without a clock must fail too, not drop out of the skew.
TARGETS_BAD_DIR = $(BUILD_DIR)/targets_bad
CLOCK_TARGETS = $(foreach clock,clk reg_clk,$(foreach corner,ss ff,$(clock)_skew_$(corner)_ps $(clock)_insertion_$(corner)_ps))
CELL_TARGETS = hold_buffer_area_pct slvt_cell_pct cells reserved_track_shapes start_utilization_pct
check_targets_bad: $(BUILD_DIR)/final/final.odb
	mkdir -p $(TARGETS_BAD_DIR)
	GOOD_FINAL_ODB=$(BUILD_DIR)/final/final.odb GOOD_FLOORPLAN_ODB=$(BUILD_DIR)/floorplan/floorplan.odb \
	  BAD_FINAL_ODB=$(TARGETS_BAD_DIR)/final.odb BAD_OPEN_ODB=$(TARGETS_BAD_DIR)/final_open.odb \
	  BAD_FLOORPLAN_ODB=$(TARGETS_BAD_DIR)/floorplan.odb \
	  $(call pnr_run,tests/cases/break_targets.tcl,$(TARGETS_BAD_DIR)/break.log) || { tail -20 $(TARGETS_BAD_DIR)/break.log; exit 1; }
	for parasitics in extracted estimated; do \
	  if PARASITICS=$$parasitics FINAL_ODB=$(TARGETS_BAD_DIR)/final.odb FLOORPLAN_ODB=$(TARGETS_BAD_DIR)/floorplan.odb \
	    REPORT_DIR=$(TARGETS_BAD_DIR)/$$parasitics $(call pnr_run,scripts/check_targets.tcl,$(TARGETS_BAD_DIR)/$$parasitics.log); \
	    then echo "target check passed broken databases with $$parasitics parasitics"; exit 1; fi; \
	done
	for target in $(CLOCK_TARGETS); do \
	  grep -q "^TARGET $$target - .* FAIL$$" $(TARGETS_BAD_DIR)/extracted.log || { echo "measured without parasitics: $$target"; exit 1; }; \
	done
	for target in $(CLOCK_TARGETS) $(CELL_TARGETS); do \
	  grep -q "^TARGET $$target [0-9.]* .* FAIL$$" $(TARGETS_BAD_DIR)/estimated.log || { echo "missed: $$target"; exit 1; }; \
	done
	for kind in wire via pin; do \
	  grep -q "^  $$kind of .* on a reserved track" $(TARGETS_BAD_DIR)/estimated.log || { echo "missed: $$kind on a reserved track"; exit 1; }; \
	done
	if PARASITICS=estimated FINAL_ODB=$(TARGETS_BAD_DIR)/final_open.odb FLOORPLAN_ODB=$(BUILD_DIR)/floorplan/floorplan.odb \
	  REPORT_DIR=$(TARGETS_BAD_DIR)/open $(call pnr_run,scripts/check_targets.tcl,$(TARGETS_BAD_DIR)/open.log); \
	  then echo "target check passed a macro clock pin without a clock"; exit 1; fi
	grep -q "not measured: macro clock pins without an arrival or a latency: 1," $(TARGETS_BAD_DIR)/open.log
	grep "^TARGET" $(TARGETS_BAD_DIR)/estimated.log
	grep "^TARGET.*FAIL" $(TARGETS_BAD_DIR)/extracted.log $(TARGETS_BAD_DIR)/open.log

# CLOCK REPORT
# The report names the build folder and the commit checked out when it is made
COMMIT ?= $(shell git describe --always --dirty)
CLOCK_REPORT_DOC = doc/clock_report$(DOC_SUFFIX)$(if $(filter status,$(LAYOUT_STAGE)),_status).rst
clock_report: $(CLOCK_REPORT_DOC)
$(CLOCK_REPORT_DOC): $(LAYOUT_ODB) scripts/clock_report.tcl scripts/target_figures.tcl
	mkdir -p $(TARGETS_DIR)
	REPORT_DIR=$(TARGETS_DIR)/clock_report OUTPUT=$@ COMMIT=$(COMMIT) \
	  $(call pnr_run,scripts/clock_report.tcl,$(TARGETS_DIR)/clock_report.log) || { tail -20 $(TARGETS_DIR)/clock_report.log; exit 1; }

# HAND-OFF VIEWS
# Every view comes from the database under check. The timing models are written one corner to a
# session, from the functional constraints, and each mode's constraints as the block was timed.
HANDOFF_DIR = $(LAYOUT_REPORTS)/handoff
# The views take the configuration's name, but the speed grade's take the module's, since the grade
# replaces the block in a chip at its clock; its build folder keeps them apart from the block's
HANDOFF_NAME = $(if $(filter $(GRADE),$(DESIGN)),$(RTL_TOP),$(DESIGN))
export HANDOFF_NAME
HANDOFF_INPUTS = $(LAYOUT_ODB) flow/lib/handoff.tcl scripts/target_figures.tcl $(FLOW_COMMON)
HANDOFF_CORNERS = ss ff
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME),.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(LAYOUT_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_DIR)/$(HANDOFF_NAME)_physical.v &: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=layout \
	  $(call pnr_run,flow/lib/handoff.tcl,$(HANDOFF_DIR)/work/layout.log) || { tail -20 $(HANDOFF_DIR)/work/layout.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_INPUTS) $(CONSTRAINTS_DIR)/func.sdc
	mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=timing CORNER=$* SDC_FILE=$(CONSTRAINTS_DIR)/func.sdc \
	  $(call pnr_run,flow/lib/handoff.tcl,$(HANDOFF_DIR)/work/timing_$*.log) || { tail -20 $(HANDOFF_DIR)/work/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/work
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=sdc MODE=$* SDC_FILE=$< \
	  $(call pnr_run,flow/lib/handoff.tcl,$(HANDOFF_DIR)/work/sdc_$*.log) || { tail -20 $(HANDOFF_DIR)/work/sdc_$*.log; exit 1; }

# The abstract against the pin edges and layers, the supply pins and the reserved tracks
check_lef: handoff
	tclsh scripts/check_lef.tcl $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(LAYOUT_DEF) $(TECH_LEF)

# The check must fail on each kind of fault in a broken abstract, and on a missing file, an
# abstract without a macro and one without pins
LEF_BAD_DIR = $(BUILD_DIR)/check_lef_bad
LEF_FAULTS = "unparsed: PROPERTY" "routed die is" "in_valid on the south edge, not west" "on M8, not a signal layer" \
  "is INPUT, not OUTPUT" "does not reach an edge" "reg_req lies on a reserved track" "not a port of the block" \
  "ports have no pin" "VDD has a shape on M4" "VSS has no shape on M9" "no obstruction on M3" \
  "M5 leaves the outline open" "M6 leaves the outline open" "obstructions on M7 lie on a reserved track" \
  "are not obstructed"
check_lef_bad:
	mkdir -p $(LEF_BAD_DIR)
	if tclsh scripts/check_lef.tcl tests/cases/bad_abstract.lef tests/cases/bad_abstract.def $(TECH_LEF) \
	  > $(LEF_BAD_DIR)/faults.log; then echo "LEF check passed a broken abstract"; exit 1; fi
	for fault in $(LEF_FAULTS); do \
	  grep -q "^FAIL.*$$fault" $(LEF_BAD_DIR)/faults.log || { echo "missed: $$fault"; exit 1; }; \
	done
	rm -f $(LEF_BAD_DIR)/absent.lef
	for case in "$(LEF_BAD_DIR)/absent.lef|no file" "tests/cases/bad_abstract_empty.lef|no MACRO" \
	  "tests/cases/bad_abstract_nopins.lef|no pins"; do \
	  lef=$${case%|*}; fault=$${case#*|}; log=$(LEF_BAD_DIR)/$$(basename $$lef .lef).log; \
	  if tclsh scripts/check_lef.tcl $$lef tests/cases/bad_abstract.def $(TECH_LEF) > $$log; \
	    then echo "LEF check passed $$lef"; exit 1; fi; \
	  grep -q "^FAIL $$fault" $$log || { echo "missed: $$fault in $$lef"; exit 1; }; \
	done
	grep -c "^FAIL" $(LEF_BAD_DIR)/*.log

# MARGIN REPORT
# Worst paths and hold buffers by class of start and end, on the final database in each mode
MARGIN_DIR = $(LAYOUT_REPORTS)/margins
margin_report: $(LAYOUT_ODB)
	mkdir -p $(MARGIN_DIR)
	for sdc in $(MODE_SDC_FILES); do \
	  log=$(MARGIN_DIR)/$$(basename $$sdc .sdc).log; \
	  SDC_FILE=$$sdc REPORT_DIR=$(MARGIN_DIR) $(call pnr_run,scripts/margin_report.tcl,$$log) || { tail -20 $$log; exit 1; }; \
	done
	cat $(MARGIN_DIR)/func_classes.txt $(MARGIN_DIR)/shift_classes.txt $(MARGIN_DIR)/hold_buffer_classes.txt

# HOLD GAP
# Hold through each hold buffer as the recovery stage reads it, against the sign-off timer with the
# sign-off run's own parasitics, one mode and corner a session; run after the sign-off command
HOLD_GAP_DIR = $(LAYOUT_REPORTS)/hold_gap
HOLD_GAP_LIMIT = 25
hold_gap: $(LAYOUT_ODB)
	mkdir -p $(HOLD_GAP_DIR)
	DATABASE=$(LAYOUT_ODB) OUTPUT=$(HOLD_GAP_DIR)/session.txt \
	  $(call pnr_run,scripts/hold_gap.tcl,$(HOLD_GAP_DIR)/session.log) || { tail -5 $(HOLD_GAP_DIR)/session.log; exit 1; }
	for mode in func shift; do for corner in SS FF; do \
	  DATABASE=$(LAYOUT_ODB) OUTPUT=$(HOLD_GAP_DIR)/signoff_$${mode}_$$corner.txt MODE=$$mode CORNER=$$corner \
	    SPEF=build/signoff/$(SIGNOFF_NAME)/parasitics/$$corner.spef \
	    $(call pnr_run,scripts/hold_gap.tcl,$(HOLD_GAP_DIR)/signoff_$${mode}_$$corner.log) || exit 1; \
	done; done
	tclsh scripts/hold_gap_table.tcl $(HOLD_GAP_LIMIT) $(HOLD_GAP_DIR)/session.txt $(HOLD_GAP_DIR)/signoff_*.txt \
	  > $(HOLD_GAP_DIR)/gap.txt || { cat $(HOLD_GAP_DIR)/gap.txt; exit 1; }
	cat $(HOLD_GAP_DIR)/gap.txt

# SCHEDULER PATH
# The worst setup paths into the deficit counts and the queue clock-gate enables, on the placed
# database and on a global placement of the scan database without timing repair
drr_path: $(BUILD_DIR)/place/place.odb
	mkdir -p $(BUILD_DIR)/trial
	DATABASE=$< OUTPUT=$(BUILD_DIR)/place/drr_path.txt \
	  $(call pnr_run,scripts/drr_path.tcl,$(BUILD_DIR)/place/drr_path.log) || { tail -5 $(BUILD_DIR)/place/drr_path.log; exit 1; }
	UNREPAIRED=1 DATABASE=$(BUILD_DIR)/scan/scan.odb OUTPUT=$(BUILD_DIR)/trial/drr_path_unrepaired.txt \
	  $(call pnr_run,scripts/drr_path.tcl,$(BUILD_DIR)/trial/drr_path_unrepaired.log) || { tail -5 $(BUILD_DIR)/trial/drr_path_unrepaired.log; exit 1; }
	grep "worst slack" $(BUILD_DIR)/place/drr_path.txt $(BUILD_DIR)/trial/drr_path_unrepaired.txt

# FAILING ENDPOINTS BY CONE
# Setup endpoints at SS under CONE_LIMIT ps on the layout under check, grouped by the register or clock
# gate that they end on. A placed stage is timed on wires estimated from placement, a routed one on
# extracted wires.
CONE_LIMIT ?= 0
CONE_PARASITICS ?= $(if $(filter place stitch,$(LAYOUT_STAGE)),placement,extract)
CONE_ODB ?= $(LAYOUT_ODB)
CONE_DIR ?= $(LAYOUT_REPORTS)/cones
CONE_REPORT = $(CONE_DIR)/cones$(if $(filter-out placement extract none,$(CONE_PARASITICS)),_spef).txt
cone_timing: $(CONE_ODB)
	mkdir -p $(CONE_DIR)
	DATABASE=$< PARASITICS=$(CONE_PARASITICS) LIMIT=$(CONE_LIMIT) OUTPUT=$(CONE_REPORT) \
	  $(call pnr_run,scripts/cone_timing.tcl,$(CONE_DIR)/cones.log) || { tail -5 $(CONE_DIR)/cones.log; exit 1; }
	cat $(CONE_REPORT)

# POWER BY CLASS
# The sign-off power table of the layout under check, by class, with the hold buffers' area by the
# margin report's classes; run after the sign-off command and make margin_report on the same build
SIGNOFF_NAME = $(DESIGN)$(if $(filter final,$(LAYOUT_STAGE)),,_$(LAYOUT_STAGE))
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
power_classes:
	tclsh scripts/power_classes.tcl build/signoff/$(SIGNOFF_NAME)/power/instances.tsv $(LAYOUT_DEF) \
	  signoff/$(DESIGN).limits.toml $(MARGIN_DIR)/hold_buffers.txt $(MARGIN_DIR)/hold_buffer_classes.txt \
	  $(MARGIN_DIR)/power_classes.txt $(CELL_LEFS)

# BOUND CHECKS
# Every bench run with tb/queue_manager_checks.sv bound into the design, in the simulator. The
# sign-off bench may not reach inside the design, so these assertions run here instead.
BENCH_CHECKS_DIR = $(BUILD_DIR)/bench_checks
BENCH_CHECK_FILE = tb/queue_manager_checks.sv
BENCH_JOBS = 4

$(BENCH_CHECKS_DIR)/cells.v: scripts/cell_models.tcl
	tclsh scripts/cell_models.tcl $(SIM_CELL_DIR) $@

bench_checks: sources $(BENCH_CHECKS_DIR)/cells.v
	SIM_COMMAND='$(SIM_BENCH_COMMAND)' BENCH_JOBS=$(BENCH_JOBS) tclsh scripts/check_bench.tcl $(DESIGN_JSON) $(SOURCE_DIR)/rtl \
	  $(SOURCE_DIR)/$(BENCH_CHECK_FILE) $(BENCH_CHECKS_DIR)/runs $(BENCH_CHECKS_DIR)/cells.v $(MACRO_MODELS)

# Checks that must fire on a bad input, each on a copy of the sources with a patch and in one run,
# and no other case's message may appear in that run. The bound checks must name their fault in the
# summary of the bench runs, at 4 and 8 queues per link: a bank choice that falls back to the lowest
# bank after bank 2, and a release-buffer count of bank 3 that resets to 1. The design's start-up
# fault lets the flowlet leave link 3 during start-up (at 4 and 8 queues per link); a bench that
# restarts the allowance gives a link more than 64 start-up returns (at 8, where the first returns
# come before the restart); and the two mutants that survived the derivative's mutant check read a
# departed packet as outstanding, which the flowlet run sees at the link's cap. The scenario checks
# of both runs must fire on a bench that misses its scenario: an empty start-up window, a sweep
# without the cap, a sweep whose drained packets were sent. These cases run on the frozen sources,
# which the design descriptions in tests/cases name, since their patches are written against them.
# Fields: design description, patch, run, checks that fire (bound or bench), message.
BENCH_RUN_BAD_DIR = $(BUILD_DIR)/bench_runs_bad
BENCH_RUN_BAD_JOBS = 4
BENCH_RUN_BAD_CASES = \
  "tests/cases/frozen_block.json|tests/cases/bank_choice_mutant.patch|flowlet|bound|bank choice:" \
  "tests/cases/frozen_q64.json|tests/cases/bank_choice_mutant.patch|flowlet|bound|bank choice:" \
  "tests/cases/frozen_block.json|tests/cases/release_count_reset.patch|flowlet|bound|release buffer of bank" \
  "tests/cases/frozen_q64.json|tests/cases/release_count_reset.patch|flowlet|bound|release buffer of bank" \
  "tests/cases/frozen_block.json|tests/faults/startup_pop.patch|startup|bench|the flowlet left link 3 during start-up: handle" \
  "tests/cases/frozen_q64.json|tests/faults/startup_pop.patch|startup|bench|the flowlet left link 3 during start-up: handle" \
  "tests/cases/frozen_q64.json|tests/cases/startup_allowance_restart.patch|startup|bench|start-up returns, not 64" \
  "tests/cases/frozen_q64.json|tests/cases/deferred_count_mutant.patch|flowlet|bench|discarded on link 6, expected enqueue" \
  "tests/cases/frozen_q64.json|tests/cases/none_sent_mutant.patch|flowlet|bench|discarded on link 7, expected enqueue" \
  "tests/cases/frozen_block.json|tests/cases/startup_window_empty.patch|startup|bench|no flowlet decision fell inside link 3's start-up" \
  "tests/cases/frozen_block.json|tests/cases/departure_no_cap.patch|flowlet|bench|planned a move" \
  "tests/cases/frozen_block.json|tests/cases/departure_mac_running.patch|flowlet|bench|a tested packet was sent on link"

# Each case runs in its own shell, at most four side by side. A case that fails exits 1, so xargs
# goes on with the others and then exits nonzero.
bench_runs_bad: $(BENCH_CHECKS_DIR)/cells.v
	rm -rf $(BENCH_RUN_BAD_DIR)
	mkdir -p $(BENCH_RUN_BAD_DIR)
	printf '%s\n' $(BENCH_RUN_BAD_CASES) > $(BENCH_RUN_BAD_DIR)/cases.txt
	cut -d '|' -f 5- $(BENCH_RUN_BAD_DIR)/cases.txt | sort -u > $(BENCH_RUN_BAD_DIR)/messages.txt
	SIM_COMMAND='$(SIM_BENCH_COMMAND)' xargs -d '\n' -n 1 -P $(BENCH_RUN_BAD_JOBS) sh -c ' \
	  json=$${1%%|*}; rest=$${1#*|}; patch=$${rest%%|*}; rest=$${rest#*|}; run=$${rest%%|*}; rest=$${rest#*|}; \
	  checks=$${rest%%|*}; message=$${rest#*|}; \
	  copy=$(BENCH_RUN_BAD_DIR)/$$(basename $$json .json)_$$(basename $$patch .patch); log=$$copy/runs/test=$$run.log; \
	  mkdir $$copy || exit 1; \
	  cp -r rtl tb model tests $$copy/; \
	  patch -s -p1 -d $$copy < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  if (cd $$copy && BENCH_RUNS=+test=$$run BENCH_PLUSARGS=+max_errors=200 \
	    tclsh $(CURDIR)/scripts/check_bench.tcl $$json rtl $(CURDIR)/$(BENCH_CHECK_FILE) runs \
	    $(abspath $(BENCH_CHECKS_DIR)/cells.v) $(abspath $(MACRO_MODELS))) > $$copy/check.log; \
	    then echo "run $$run passed with $$patch on $$json"; exit 1; fi; \
	  grep -q "queues per link" $$log || { echo "run $$run did not start with $$patch on $$json"; cat $$copy/check.log; exit 1; }; \
	  grep -qF -- "$$message" $$log || { echo "missed: $$message in run $$run with $$patch on $$json"; exit 1; }; \
	  if [ $$checks = bound ] && ! grep "^run +test=$$run: FAIL, " $$copy/check.log | grep -qF -- "$$message"; \
	    then echo "the bench run summary does not name $$message with $$patch on $$json"; exit 1; fi; \
	  while read -r other; do \
	    if [ "$$other" != "$$message" ] && grep -qF -- "$$other" $$log; \
	      then echo "$$other also fired with $$patch on $$json"; exit 1; fi; \
	  done < $(BENCH_RUN_BAD_DIR)/messages.txt || exit 1; \
	  echo "$$json, $$patch: $$(grep -m1 -F -- "$$message" $$log)" \
	  ' case < $(BENCH_RUN_BAD_DIR)/cases.txt

# The release-buffer property of free_list, proved by k-induction with every input free. The
# team's tools have no property prover, so SymbiYosys runs it.
SBY ?= sby
PROOF_DIR = $(BUILD_DIR)/proof_release_buffer
proof_release_buffer:
	mkdir -p $(PROOF_DIR)
	$(SBY) -f -d $(PROOF_DIR)/good tests/formal/release_buffer.sby > $(PROOF_DIR)/good.log 2>&1 \
	  || { tail -5 $(PROOF_DIR)/good.log; exit 1; }
	grep -q "^PASS" $(PROOF_DIR)/good/status || { cat $(PROOF_DIR)/good/status; exit 1; }
	test $$($(SBY) --status $(PROOF_DIR)/good | grep -c "written_on_leave *PASS$$") -eq 8
	grep "DONE" $(PROOF_DIR)/good.log

# The proof must fail on a copy of the RTL and the proof files with the count-reset patch applied
proof_release_buffer_bad:
	rm -rf $(PROOF_DIR)/bad
	mkdir -p $(PROOF_DIR)/bad/tests
	cp -r rtl $(PROOF_DIR)/bad/
	cp -r tests/formal $(PROOF_DIR)/bad/tests/
	patch -s -p1 -d $(PROOF_DIR)/bad < tests/cases/release_count_reset.patch
	cd $(PROOF_DIR)/bad && if $(SBY) -f -d proof tests/formal/release_buffer.sby > proof.log 2>&1; \
	  then echo "the proof passed with the count-reset patch"; exit 1; fi
	grep -q "^FAIL" $(PROOF_DIR)/bad/proof/status || { cat $(PROOF_DIR)/bad/proof/status; exit 1; }
	grep "failed assertion .*g_bank\[3\]\.written_on_leave" $(PROOF_DIR)/bad/proof.log

# TESTS
# The testbench on the patched copies with coverage and mutants, under the sign-off command
test: sources
	signoff validate signoff/$(DERIVATIVE).toml
	signoff validate signoff/$(GRADE).toml
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/test

# TESTS BEFORE THEIR CHANGE
# Each case of an RTL change has a test in the bench, which must fail on the RTL without the change:
# a copy of the sources with every patch but the change's RTL patch (the LEFT_OUT list, which an empty
# value turns into the bad input of the check itself). The copy links build/src to itself, so the
# block's design description reads it. Arguments: the copy's folder, the patches left out, the cases
# (run|message) and the change's name for the messages.
define before_check
	rm -rf $(1)
	mkdir -p $(1)/build
	cp -r rtl tb model design.json $(1)/
	ln -s .. $(1)/build/src
	for patch in $(filter-out $(2),$(SOURCE_PATCHES)); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	runs=$$(printf '%s\n' $(3) | cut -d '|' -f 1 | sort -u | sed 's/^/+test=/' | tr '\n' ' '); \
	  if (cd $(1) && BENCH_RUNS="$$runs" BENCH_PLUSARGS=+max_errors=200 SIM_COMMAND='$(SIM_BENCH_COMMAND)' \
	    tclsh $(CURDIR)/scripts/check_bench.tcl design.json rtl tb/queue_manager_checks.sv runs \
	    $(abspath $(BENCH_CHECKS_DIR)/cells.v) $(abspath $(MACRO_MODELS))) > $(1)/check.log; \
	  then echo "the $(4) runs passed without the $(4)"; exit 1; fi
	for case in $(3); do \
	  run=$${case%%|*}; message=$${case#*|}; log=$(1)/runs/test=$$run.log; \
	  grep -q "queues per link" $$log || { echo "run $$run did not start"; cat $(1)/check.log; exit 1; }; \
	  grep -qF -- "$$message" $$log || { echo "missed without the $(4): $$message in run $$run"; exit 1; }; \
	  echo "run $$run without the $(4): $$(grep -m1 -F -- "$$message" $$log)"; \
	done
endef

# The order and latency mend of release 1.5
MEND_BEFORE_DIR = build/mend_before
MEND_LEFT_OUT = eco/mend_rtl.patch
MEND_BEFORE_CASES = \
  "order|window wrap: flowlet F's packet N left on link" \
  "flowlet|stale drain mark: flowlet F's packet N left on link" \
  "latency|links that went active without credit: latency" \
  "latency|link 7 idle in a burst of 20 discards: latency" \
  "resets|returned 00000064, expected the word before the reset, 00001234"
mend_before: $(BENCH_CHECKS_DIR)/cells.v
	$(call before_check,$(MEND_BEFORE_DIR),$(MEND_LEFT_OUT),$(MEND_BEFORE_CASES),mend)

# The slot claim and the lane of empty queues at the queue manager's input
ADMISSION_BEFORE_DIR = build/admission_before
ADMISSION_LEFT_OUT = eco/admission_rtl.patch
ADMISSION_BEFORE_CASES = \
  "latency|store full, links 0 to 6 holding their credits: link 7 latency" \
  "latency|input faster than the links: link 7 latency" \
  "latency|free slots in the refresh bank: link 7 latency" \
  "latency|first descriptors ahead in the lane: link 7 latency" \
  "latency|store full: handle" \
  "latency|slot claims:"
admission_before: $(BENCH_CHECKS_DIR)/cells.v
	$(call before_check,$(ADMISSION_BEFORE_DIR),$(ADMISSION_LEFT_OUT),$(ADMISSION_BEFORE_CASES),admission)

# DERIVATIVE
# The 64-queue derivative is a configuration of its own. Its checks show that it is the 8-queue
# build: every bench run reports 8 queues per link and synthesis gives more than 70,000 cells.
DERIVATIVE = thirlmere_lag_q64
DERIVATIVE_QUEUES = 8
DERIVATIVE_MIN_CELLS = 70000
DERIVATIVE_TEST_DIR = build/signoff/test_$(DERIVATIVE)

check_queue_build:
	tclsh scripts/check_queue_build.tcl $(DERIVATIVE_QUEUES) $(DERIVATIVE_MIN_CELLS) $(DERIVATIVE_TEST_DIR)/bench \
	  build/$(DERIVATIVE)/synth/synth.v

# The check must fail on the block's bench runs and netlist, which make test and synth leave
check_queue_build_bad:
	if tclsh scripts/check_queue_build.tcl $(DERIVATIVE_QUEUES) $(DERIVATIVE_MIN_CELLS) build/signoff/test/bench \
	  build/thirlmere_lag/synth/synth.v > build/check_queue_build_bad.log; \
	  then echo "queue build check passed the 4-queue build"; exit 1; fi
	grep -q "^FAIL test=workload: 4 queues per link, not 8" build/check_queue_build_bad.log
	grep -q "^FAIL netlist: .* not more than 70000" build/check_queue_build_bad.log
	grep "^FAIL netlist\|^queue build" build/check_queue_build_bad.log

# Its lock, design, bench, coverage and mutant checks, the bench runs with the bound checks, the
# queue build check, and the early check on its stitched database; CI runs these beside the block's.
# The bad inputs of its bench runs are cases of bench_runs_bad.
ci_derivative:
	signoff run signoff/$(DERIVATIVE).toml --only lock,design,bench,coverage,mutants --out $(DERIVATIVE_TEST_DIR) -j 4
	$(MAKE) bench_checks DESIGN=$(DERIVATIVE)
	$(MAKE) early DESIGN=$(DERIVATIVE)
	$(MAKE) check_queue_build

# THE 1 GHZ SPEED GRADE
# Its synthesis at 1,000 ps, the flow to the stitched database, and the early check and each
# mode's placement check on it; CI runs these beside the block's and the derivative's gates
ci_grade:
	$(MAKE) early check_place DESIGN=$(GRADE)

# Everything CI runs
ci: test mend_before admission_before status_bench_bad stitch check_queue_build_bad check_floorplan \
  check_floorplan_bad check_place check_place_bad equiv equiv_bad early scan_sim scan_sim_bad four_state \
  four_state_netlist four_state_bad check_lef_bad bench_checks bench_runs_bad proof_release_buffer \
  proof_release_buffer_bad

# SIGN-OFF
# Every configuration from its sources to GDS (the block, the derivative and the 1 GHz speed grade), the
# sign-off command and the project's own checks of what it does not measure, on each routed netlist and
# database. Each configuration passes only with the verdict SIGNOFF PASS, since the command exits 0 on open
# items too.
signoff_config = signoff run signoff/$(1).toml -j 8 2>&1 | tee build/signoff_$(1).log; \
  tail -n 1 build/signoff_$(1).log | grep -q "^SIGNOFF PASS"

signoff: gds
	$(MAKE) gds DESIGN=$(DERIVATIVE)
	$(MAKE) gds DESIGN=$(GRADE)
	status=0; \
	$(call signoff_config,$(DESIGN)) || status=1; \
	$(MAKE) layout_checks LAYOUT_STAGE=final || status=1; \
	$(call signoff_config,$(DERIVATIVE)) || status=1; \
	$(MAKE) layout_checks DESIGN=$(DERIVATIVE) LAYOUT_STAGE=final || status=1; \
	$(call signoff_config,$(GRADE)) || status=1; \
	$(MAKE) layout_checks DESIGN=$(GRADE) LAYOUT_STAGE=final || status=1; \
	exit $$status

# The project's own checks of one layout: every chain shifts and no control output is unknown on
# its netlist, its targets, and the abstract built from it
layout_checks:
	status=0; \
	$(MAKE) scan_sim four_state_netlist SIM_NETLIST=$(BUILD_DIR)/$(LAYOUT_STAGE)/$(LAYOUT_STAGE).v \
	  SIM_DIR=$(BUILD_DIR)/sim_$(LAYOUT_STAGE) || status=1; \
	$(MAKE) check_targets || status=1; \
	$(MAKE) check_lef || status=1; \
	exit $$status

# STATUS BENCH BAD INPUTS
# Every check of the STATUS flags must fail with its own message on a copy of the patched sources
# with a fault in the flag logic, in the one run that holds the check. The copy links build/src to
# itself, so the block's design description reads the faulty copy. Fields: patch, run, message.
STATUS_BAD_DIR = build/status_bench_bad
STATUS_BAD_CASES = \
  "tests/cases/status_clear_wins.patch|registers|with its event in the cycle of a write of 1 that clears it" \
  "tests/cases/status_zero_clears.patch|registers|kept by a write of 0" \
  "tests/cases/status_link_swap.patch|registers|credit_error[2] set by its event alone" \
  "tests/cases/status_counter_write.patch|registers|which took the written value" \
  "tests/cases/status_access_gate.patch|registers|set by its event alone" \
  "tests/cases/status_read_bypass.patch|registers|in the cycle of the read" \
  "tests/cases/status_reset_kept.patch|resets|rst_n clears every flag" \
  "tests/cases/status_reg_reset_clears.patch|resets|reg_rst_n leaves the flags"
.PHONY: status_bench_bad
status_bench_bad: sources $(BENCH_CHECKS_DIR)/cells.v
	for case in $(STATUS_BAD_CASES); do \
	  patch=$${case%%|*}; rest=$${case#*|}; run=$${rest%%|*}; message=$${rest#*|}; \
	  copy=$(STATUS_BAD_DIR)/$$(basename $$patch .patch); \
	  rm -rf $$copy; mkdir -p $$copy/build; \
	  cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(SOURCE_DIR)/model design.json $$copy/; \
	  ln -s .. $$copy/build/src; \
	  patch -s -p1 -d $$copy < $$patch || exit 1; \
	  if (cd $$copy && BENCH_RUNS=+test=$$run BENCH_PLUSARGS=+max_errors=200 SIM_COMMAND='$(SIM_BENCH_COMMAND)' \
	    tclsh $(CURDIR)/scripts/check_bench.tcl design.json rtl tb/queue_manager_checks.sv runs \
	    $(abspath $(BENCH_CHECKS_DIR)/cells.v) $(abspath $(MACRO_MODELS))) > $$copy/check.log; \
	    then echo "run $$run passed with $$patch"; exit 1; fi; \
	  grep -q "queues per link" $$copy/runs/test=$$run.log || { cat $$copy/check.log; exit 1; }; \
	  grep -qF "$$message" $$copy/runs/test=$$run.log || { echo "missed: $$message in run $$run with $$patch"; exit 1; }; \
	  echo "$$patch: $$(grep -m1 -F "$$message" $$copy/runs/test=$$run.log)"; \
	done

# PROTOCOL MODELS (outside CI)
include model/murphi/model.mk

clean:
	rm -rf $(BUILD_DIR)
