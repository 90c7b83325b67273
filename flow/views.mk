# ============================================================================
# views.mk : hand-off views of lmb for chip integration
# ============================================================================

VIEWS      := $(BUILD)/views
VIEW_WORK  := $(BUILD)/views_work
FINAL_ODB  := $(BUILD)/final.odb
FINAL_SPEF := $(BUILD)/final.spef
FINAL_GDS  := $(BUILD)/final.gds

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _pg.v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)

VIEW_SETTINGS := SS_LIBS FF_LIBS MACRO_LIBS

.PHONY: views check-views check-views-fails

views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout and parasitics, copied
# ----------------------------------------------------------------------------
$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
$(VIEW_WORK)/layout.key: $(FINAL_ODB) FORCE
	$(call key,$@,$(FINAL_ODB) flow/views_layout.tcl,)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(VIEW_WORK)/layout.key
	@mkdir -p $(VIEWS)
	STAGE_IN=$(FINAL_ODB) VIEW_LEF=$(VIEWS)/$(DESIGN).lef VIEW_NETLIST=$(VIEWS)/$(DESIGN).v \
	  VIEW_PG_NETLIST=$(VIEWS)/$(DESIGN)_pg.v \
	  $(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(LOGS)/views_layout.log

# ----------------------------------------------------------------------------
# Timing models and constraints, one corner a session
# ----------------------------------------------------------------------------
# The model is written in functional mode. Each mode's SDC is written at
# the slow corner, whose arrivals pick the reference registers.
$(VIEW_WORK)/timing.key: $(FINAL_ODB) $(FINAL_SPEF) FORCE
	$(call key,$@,$(FINAL_ODB) $(FINAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT) /opt/signoff/sdc.tcl flow/views.tcl,$(VIEW_SETTINGS))

VIEW_TIMING = STAGE_IN=$(FINAL_ODB) VIEW_SPEF=$(FINAL_SPEF) VIEW_WORK=$(CURDIR)/$(VIEW_WORK)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_WORK)/timing.key
	@mkdir -p $(VIEWS)
	$(VIEW_TIMING) VIEW_CORNER=$* VIEW_MODE_SDC=$(SDC_FUNC) VIEW_LIB=$@ \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_lib_$*.log

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_WORK)/timing.key
	@mkdir -p $(VIEWS)
	$(VIEW_TIMING) VIEW_CORNER=ss VIEW_MODE_SDC=constraints/$(DESIGN)_$*.sdc VIEW_SDC=$@ \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-views: $(VIEW_FILES)
	$(PYTHON_EXE) tests/checks/check_views.py $(VIEWS)

# Two damaged copies, linked rather than copied: one lacks the shift-mode
# SDC, and the other's LEF renames the pin link_tx_valid. The check must
# refuse both.
VIEW_CASES := $(SCRATCH)/views_cases

check-views-fails: $(VIEW_FILES)
	rm -rf $(VIEW_CASES)
	mkdir -p $(VIEW_CASES)
	cp -al $(VIEWS) $(VIEW_CASES)/missing
	rm $(VIEW_CASES)/missing/$(DESIGN)_shift.sdc
	$(PYTHON_EXE) tests/checks/check_views.py $(VIEW_CASES)/missing > $(VIEW_CASES)/missing.log 2>&1 \
	  && { echo "check_views passed a views folder without $(DESIGN)_shift.sdc"; exit 1; } || true
	grep "FAIL $(DESIGN)_shift.sdc is missing" $(VIEW_CASES)/missing.log
	cp -al $(VIEWS) $(VIEW_CASES)/renamed
	sed -i -e 's/^\( *\)\(PIN\|END\) link_tx_valid$$/\1\2 link_tx_valid_q/' $(VIEW_CASES)/renamed/$(DESIGN).lef
	$(PYTHON_EXE) tests/checks/check_views.py $(VIEW_CASES)/renamed > $(VIEW_CASES)/renamed.log 2>&1 \
	  && { echo "check_views passed a LEF with link_tx_valid renamed"; exit 1; } || true
	grep "FAIL LEF pin link_tx_valid_q is not a netlist port" $(VIEW_CASES)/renamed.log

# ----------------------------------------------------------------------------
# Integration datasheet and offset table
# ----------------------------------------------------------------------------
# RUN names the run whose figures go in. CHECK_DB points at its final
# database, and its views, reports and sign-off output lie beside it.
RUN_BUILD      ?= $(patsubst %/,%,$(dir $(CHECK_DB)))
SIGNOFF_REPORT ?= $(RUN_BUILD)/../signoff/$(DESIGN)/report.json
DATASHEET      := doc/integration.rst

.PHONY: datasheet handoff-docs

datasheet:
	$(PYTHON_EXE) flow/datasheet.py --run "$(RUN)" --lef $(RUN_BUILD)/views/$(DESIGN).lef \
	  --signoff $(SIGNOFF_REPORT) --chains $(RUN_BUILD)/reports/scan_chains.rpt \
	  --limits signoff/$(DESIGN).limits.toml --pending signoff/pending \
	  --clocks $(OFFSET_CLOCKS) --hold $(HOLD_REPORT) --doc $(DATASHEET)

handoff-docs:
	$(MAKE) --no-print-directory offset-table OFFSET_TABLE=doc/offsets.rst
	$(MAKE) --no-print-directory hold-report
	$(MAKE) --no-print-directory datasheet
