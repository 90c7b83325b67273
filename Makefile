# ============================================================================
# Makefile : lmb implementation flow and checks
# ============================================================================

NUM       := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/config.mk
export NUM_THREADS := $(NUM)

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD      := build/lmb
REPORTS    := $(BUILD)/reports
LOGS       := $(BUILD)/logs
SCRATCH    := build/flowdev
OPENROAD   := openroad -exit -no_init -threads $(NUM)

export FLOW_DIR   := $(CURDIR)/flow
export BUILD_DIR  := $(CURDIR)/$(BUILD)
export REPORT_DIR := $(CURDIR)/$(REPORTS)
export RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SYNTH_TOP  ?= $(DESIGN)

SDC_FUNC  := constraints/lmb_func.sdc
SDC_SHIFT := constraints/lmb_shift.sdc
export SDC_FILE := $(CURDIR)/$(SDC_FUNC)

.PHONY: all synth floorplan scan pdn place report trial early picture check-floorplan \
        check-floorplan-fails trial-r13 clean ci FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A stage's key file holds the hashes of its input files and the values of
# its settings, and is rewritten only when they change, so a stage reruns on
# new content and never on a new date.
# $(call key,KEY,FILES,SETTINGS)
define key
	@mkdir -p $(dir $(1)) $(REPORTS) $(LOGS)
	@{ sha256sum $(2); $(foreach v,$(3),echo '$(v)=$($(v))';) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(shell mkdir -p "$$(readlink -f build)")


# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/synth.key: FORCE
	$(call key,$@,design.json $(RTL_FILES) flow/synth.tcl,$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/synth.key
	yosys -c flow/synth.tcl -l $(LOGS)/synth.log > /dev/null
	python3 flow/module_report.py $(REPORTS)/synth_modules.json > $(REPORTS)/synth_modules.rst

synth: $(BUILD)/synth.v

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call key,$@,$(BUILD)/synth.v flow/floorplan.tcl flow/libraries.tcl $(SDC_FUNC),$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	STAGE_IN=$(BUILD)/synth.v STAGE_OUT=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/scan.key: $(BUILD)/floorplan.odb FORCE
	$(call key,$@,$(BUILD)/floorplan.odb flow/scan_swap.tcl flow/libraries.tcl,$(SCAN_SETTINGS))

$(BUILD)/scan.odb: $(BUILD)/scan.key
	STAGE_IN=$(BUILD)/floorplan.odb STAGE_OUT=$@ $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/pdn.key: $(BUILD)/scan.odb FORCE
	$(call key,$@,$(BUILD)/scan.odb flow/pdn.tcl flow/libraries.tcl,$(PDN_SETTINGS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	STAGE_IN=$(BUILD)/scan.odb STAGE_OUT=$@ $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(BUILD)/place.key: $(BUILD)/pdn.odb FORCE
	$(call key,$@,$(BUILD)/pdn.odb flow/place.tcl flow/libraries.tcl $(SDC_FUNC),$(PLACE_SETTINGS))

$(BUILD)/place.odb: $(BUILD)/place.key
	STAGE_IN=$(BUILD)/pdn.odb STAGE_OUT=$@ $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

place: $(BUILD)/place.odb

# Timing by path group, worst paths, area and a global route for congestion
$(REPORTS)/place_summary.txt: $(BUILD)/place.odb flow/report.tcl
	STAGE_IN=$(BUILD)/place.odb REPORT_STAGE=place $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report_place.log

report: $(REPORTS)/place_summary.txt

trial: place report picture

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.py
	klayout -b -r flow/picture.py -rd layout=$(BUILD)/place.def -rd out=$@ \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" 2>&1 | tee $(LOGS)/picture.log

picture: $(BUILD)/place.png

check-floorplan: $(BUILD)/place.odb
	CHECK_LAYOUT=$(BUILD)/place.odb CHECK_SETTINGS=flow/config.mk \
	  $(OPENROAD) tests/check_floorplan.tcl

# The case puts link_tx_valid on the south edge, which the check must refuse
check-floorplan-fails:
	@mkdir -p $(SCRATCH)
	CHECK_LAYOUT=tests/cases/pin_on_wrong_edge.def CHECK_SETTINGS=flow/config.mk \
	  $(OPENROAD) tests/check_floorplan.tcl > $(SCRATCH)/check_case.log 2>&1 \
	  && { echo "check_floorplan passed a pin on the wrong edge"; exit 1; } || true
	grep "FAIL pin link_tx_valid on the south edge, expected north" $(SCRATCH)/check_case.log

early: $(BUILD)/place.odb
	signoff run signoff/lmb.toml -j $(NUM) --out $(BUILD)/signoff-early --early $(BUILD)/place.odb

# ----------------------------------------------------------------------------
# Rotated replay RAM trial
# ----------------------------------------------------------------------------
TRIAL := $(CURDIR)/$(SCRATCH)/r13

trial-r13:
	@mkdir -p $(TRIAL)
	export TRIAL_DIR=$(TRIAL) REPORT_DIR=$(TRIAL) R13_SNAP=1; \
	for orient in R90 MY; do \
	  export R13_ORIENT=$$orient; \
	  STAGE_OUT=$(TRIAL)/floorplan_$$orient.odb $(OPENROAD) flow/trials/r13_floorplan.tcl > $(TRIAL)/floorplan_$$orient.log 2>&1; \
	done; \
	STAGE_IN=$(TRIAL)/floorplan_R90.odb $(OPENROAD) flow/trials/r13_stock_grid.tcl > $(TRIAL)/stock_grid.log 2>&1 || true; \
	STAGE_IN=$(TRIAL)/floorplan_R90.odb STAGE_OUT=$(TRIAL)/pdn_R90.odb $(OPENROAD) flow/pdn.tcl > $(TRIAL)/pdn_R90.log 2>&1; \
	STAGE_IN=$(TRIAL)/floorplan_MY.odb STAGE_OUT=$(TRIAL)/pdn_MY.odb $(OPENROAD) flow/pdn.tcl > $(TRIAL)/pdn_MY.log 2>&1; \
	for orient in R90 MY; do \
	  export R13_ORIENT=$$orient; \
	  STAGE_IN=$(TRIAL)/pdn_$$orient.odb STAGE_OUT=$(TRIAL)/routed_$$orient.odb \
	    $(OPENROAD) flow/trials/r13_route.tcl > $(TRIAL)/route_$$orient.log 2>&1 || true; \
	done
	grep -h "R13\|PSM-00[46]9\|DRT-0073\|violations" $(TRIAL)/*.log

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Continuous integration and the model checks
# ----------------------------------------------------------------------------
ci:
	bash tests/ci.sh

include model/model.mk
