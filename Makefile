include tools/tools.mk

DESIGN ?= thirlmere_lag
BUILD_DIR ?= build/$(DESIGN)
SDC_FILE ?= constraints/func.sdc
RTL_FILES ?= $(wildcard rtl/*.sv)
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export DESIGN BUILD_DIR SDC_FILE FLOW_HOME

FLOW_COMMON = flow/lib/kit.tcl flow/lib/common.tcl flow/$(DESIGN)/setup.tcl tools/tools.mk

.PHONY: all synth floorplan grid scan place picture check_floorplan check_floorplan_bad clean FORCE
all: place picture check_floorplan

# INPUT HASHES
# A stage reruns only when the content of its inputs changes: each stage's hash file is
# rewritten only when the sum differs, and the stage depends on that file alone.
INPUTS_synth = $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) flow/lib/kit.tcl tools/tools.mk
INPUTS_floorplan = $(BUILD_DIR)/synth/synth.v $(SDC_FILE) $(FLOW_COMMON) flow/lib/floorplan.tcl flow/$(DESIGN)/floorplan.tcl
INPUTS_grid = $(BUILD_DIR)/floorplan/floorplan.odb $(FLOW_COMMON) flow/lib/grid.tcl
INPUTS_scan = $(BUILD_DIR)/grid/grid.odb $(FLOW_COMMON) flow/lib/scan.tcl
INPUTS_place = $(BUILD_DIR)/scan/scan.odb $(FLOW_COMMON) flow/lib/place.tcl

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
$(foreach stage,floorplan grid scan place,$(eval $(call stage_rule,$(stage))))

# A stage's hash needs the previous stage's result first
$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/synth.v
$(BUILD_DIR)/grid/inputs.sha256: $(BUILD_DIR)/floorplan/floorplan.odb
$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/grid/grid.odb
$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/scan/scan.odb

# PICTURE AND CHECKS
picture: $(BUILD_DIR)/place/place.png
$(BUILD_DIR)/place/place.png: $(BUILD_DIR)/place/place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1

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

clean:
	rm -rf $(BUILD_DIR)
