# ============================================================================
# checks.mk : own checks of the layout targets
# ============================================================================

CHECK_DB         ?= $(BUILD)/final.odb
CHECK_SPEF       ?= $(BUILD)/final.spef
CHECK_FLOORPLAN  ?= $(BUILD)/floorplan.odb
CHECK_PARASITICS ?= spef
OFFSETS_FILE     ?= flow/offsets.tcl
HOLD_PATTERNS    ?= hold[0-9]* eco_hold*
OFFSET_PATHS     ?= 2
OFFSET_TABLE     ?= $(REPORTS)/offset_table.rst
OFFSET_CLOCKS    ?= $(REPORTS)/clock_insertion.rst
RUN              ?= local
CHECK_DIR        ?= $(BUILD)/checks
CHECK_CASES      ?= $(SCRATCH)/check_cases

CHECK_OPENROAD   := NUM_THREADS=2 CHECK_SDC=$(CURDIR)/$(SDC_FUNC) openroad -exit -no_init -threads 2
CHECK_TIMING     := CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_PARASITICS=$(CHECK_PARASITICS) \
                    OFFSETS_FILE=$(OFFSETS_FILE)

.PHONY: checks check-clocks check-clocks-fails check-hold-area check-hold-area-fails check-vt \
        check-vt-fails check-outline check-outline-fails offset-table offset-table-fails \
        clock-breakdown hold-report hold-report-fails

checks: check-clocks check-hold-area check-vt check-outline offset-table

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
check-clocks: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	$(CHECK_TIMING) $(CHECK_OPENROAD) tests/checks/clock_tree.tcl 2>&1 | tee $(CHECK_DIR)/clock_tree.log

# The first case hangs one link RX port register behind a chain of 24
# buffers, whose nets the SPEF doesn't hold. The second schedules the macros
# late, which the tree never does, and names a group that matches no sink.
check-clocks-fails: $(CHECK_DB)
	@mkdir -p $(CHECK_CASES)
	CASE_IN=$(CHECK_DB) CASE_OUT=$(CHECK_CASES)/late_sink.odb $(CHECK_OPENROAD) \
	  tests/cases/late_clock_sink.tcl > $(CHECK_CASES)/late_sink_case.log 2>&1
	$(CHECK_TIMING) CHECK_DB=$(CHECK_CASES)/late_sink.odb \
	  $(CHECK_OPENROAD) tests/checks/clock_tree.tcl > $(CHECK_CASES)/late_sink.log 2>&1 \
	  && { echo "clock_tree passed a late clock sink"; exit 1; } || true
	grep "^FAIL insertion_delay/core_clk " $(CHECK_CASES)/late_sink.log
	grep "^FAIL port_skew/link_rx/core_clk " $(CHECK_CASES)/late_sink.log
	grep "^FAIL unscheduled/core_clk/from_nominal " $(CHECK_CASES)/late_sink.log
	$(CHECK_TIMING) OFFSETS_FILE=tests/cases/offsets_unmet.tcl \
	  $(CHECK_OPENROAD) tests/checks/clock_tree.tcl > $(CHECK_CASES)/offsets_unmet.log 2>&1 \
	  && { echo "clock_tree passed unmet clock offsets"; exit 1; } || true
	grep "^FAIL offset/\*.u_macro/from_target " $(CHECK_CASES)/offsets_unmet.log
	grep "^FAIL offset/u_no_such_unit\*/sinks " $(CHECK_CASES)/offsets_unmet.log

# ----------------------------------------------------------------------------
# Clock insertion delay by stage
# ----------------------------------------------------------------------------
# A report without a limit. The fast session times the sinks that the slow
# one found latest.
BREAKDOWN_REPORT ?= $(REPORTS)/clock_breakdown.rpt

clock-breakdown: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR) $(REPORTS)
	$(CHECK_TIMING) CHECK_CORNER=ss BREAKDOWN_REPORT=$(CHECK_DIR)/clock_breakdown_ss.rpt \
	  BREAKDOWN_LATEST=$(CHECK_DIR)/clock_latest.txt \
	  $(CHECK_OPENROAD) flow/clock_breakdown.tcl 2>&1 | tee $(CHECK_DIR)/clock_breakdown_ss.log
	$(CHECK_TIMING) CHECK_CORNER=ff BREAKDOWN_REPORT=$(CHECK_DIR)/clock_breakdown_ff.rpt \
	  BREAKDOWN_LATEST=$(CHECK_DIR)/clock_latest.txt \
	  $(CHECK_OPENROAD) flow/clock_breakdown.tcl 2>&1 | tee $(CHECK_DIR)/clock_breakdown_ff.log
	cat $(CHECK_DIR)/clock_breakdown_ss.rpt $(CHECK_DIR)/clock_breakdown_ff.rpt > $(BREAKDOWN_REPORT)
	@echo "clock-breakdown: $(BREAKDOWN_REPORT)"

# ----------------------------------------------------------------------------
# Offset table
# ----------------------------------------------------------------------------
# One session a corner, since each reads its own Liberty; the fast corner
# times the paths that the slow corner picked
offset-table: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR) $(dir $(OFFSET_TABLE))
	$(CHECK_TIMING) CHECK_CORNER=ss OFFSET_PATHS=$(OFFSET_PATHS) OFFSET_DATA=$(CHECK_DIR)/offsets_ss.tcl \
	  $(CHECK_OPENROAD) tests/checks/offset_table.tcl 2>&1 | tee $(CHECK_DIR)/offset_table_ss.log
	$(CHECK_TIMING) CHECK_CORNER=ff OFFSET_SELECTED=$(CHECK_DIR)/offsets_ss.tcl \
	  OFFSET_DATA=$(CHECK_DIR)/offsets_ff.tcl \
	  $(CHECK_OPENROAD) tests/checks/offset_table.tcl 2>&1 | tee $(CHECK_DIR)/offset_table_ff.log
	tclsh tests/checks/offset_merge.tcl $(CHECK_DIR)/offsets_ss.tcl $(CHECK_DIR)/offsets_ff.tcl \
	  $(OFFSET_TABLE) "$(RUN)" $(OFFSET_CLOCKS)

offset-table-fails: $(CHECK_DB)
	@mkdir -p $(CHECK_CASES)
	$(CHECK_TIMING) OFFSETS_FILE=tests/cases/offsets_unmet.tcl CHECK_CORNER=ss \
	  OFFSET_DATA=$(CHECK_CASES)/offsets_unmet_ss.tcl \
	  $(CHECK_OPENROAD) tests/checks/offset_table.tcl > $(CHECK_CASES)/offset_table.log 2>&1 \
	  && { echo "offset_table passed a group that matches no sink"; exit 1; } || true
	grep "^FAIL offset/u_no_such_unit\*/sinks " $(CHECK_CASES)/offset_table.log
	test ! -e $(CHECK_CASES)/offsets_unmet_ss.tcl

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
check-hold-area: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) HOLD_PATTERNS="$(HOLD_PATTERNS)" $(CHECK_OPENROAD) \
	  tests/checks/hold_area.tcl 2>&1 | tee $(CHECK_DIR)/hold_area.log

check-hold-area-fails: $(CHECK_DB)
	@mkdir -p $(CHECK_CASES)
	CASE_IN=$(CHECK_DB) CASE_OUT=$(CHECK_CASES)/extra_hold.odb $(CHECK_OPENROAD) \
	  tests/cases/extra_hold_buffers.tcl > $(CHECK_CASES)/extra_hold_case.log 2>&1
	CHECK_DB=$(CHECK_CASES)/extra_hold.odb HOLD_PATTERNS="$(HOLD_PATTERNS)" $(CHECK_OPENROAD) \
	  tests/checks/hold_area.tcl > $(CHECK_CASES)/extra_hold.log 2>&1 \
	  && { echo "hold_area passed a design with extra hold buffers"; exit 1; } || true
	grep "^FAIL hold_area_percent " $(CHECK_CASES)/extra_hold.log

# ----------------------------------------------------------------------------
# Hold buffers by stage and path
# ----------------------------------------------------------------------------
# The stage databases and logs are those beside the checked database
HOLD_REPORT ?= $(REPORTS)/hold_buffers.rst
HOLD_STAGES  = $(dir $(CHECK_DB))
HOLD_INPUTS  = RUN="$(RUN)" HOLD_PATTERNS="$(HOLD_PATTERNS)" HOLD_LOGS=$(HOLD_STAGES)logs \
               $(foreach stage,cts hold grt route eco,HOLD_DB_$(shell echo $(stage) | tr a-z A-Z)=$(HOLD_STAGES)$(stage).odb)

hold-report: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR) $(dir $(HOLD_REPORT))
	$(CHECK_TIMING) $(HOLD_INPUTS) HOLD_REPORT=$(HOLD_REPORT) $(CHECK_OPENROAD) \
	  tests/checks/hold_report.tcl 2>&1 | tee $(CHECK_DIR)/hold_report.log

# The case adds hold buffers that no stage database holds
hold-report-fails: $(CHECK_DB)
	@mkdir -p $(CHECK_CASES)
	CASE_IN=$(CHECK_DB) CASE_OUT=$(CHECK_CASES)/extra_hold.odb $(CHECK_OPENROAD) \
	  tests/cases/extra_hold_buffers.tcl > $(CHECK_CASES)/extra_hold_case.log 2>&1
	$(CHECK_TIMING) CHECK_DB=$(CHECK_CASES)/extra_hold.odb $(HOLD_INPUTS) \
	  HOLD_REPORT=$(CHECK_CASES)/hold_buffers.rst $(CHECK_OPENROAD) tests/checks/hold_report.tcl \
	  > $(CHECK_CASES)/hold_report.log 2>&1 \
	  && { echo "hold_report passed hold buffers of no stage"; exit 1; } || true
	grep "^FAIL hold_buffers_without_stage " $(CHECK_CASES)/hold_report.log
	test ! -e $(CHECK_CASES)/hold_buffers.rst

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
check-vt: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) tests/checks/vt_mix.tcl 2>&1 | tee $(CHECK_DIR)/vt_mix.log

check-vt-fails: $(CHECK_DB)
	@mkdir -p $(CHECK_CASES)
	CASE_IN=$(CHECK_DB) CASE_OUT=$(CHECK_CASES)/slvt.odb $(CHECK_OPENROAD) \
	  tests/cases/slvt_swap.tcl > $(CHECK_CASES)/slvt_case.log 2>&1
	CHECK_DB=$(CHECK_CASES)/slvt.odb $(CHECK_OPENROAD) tests/checks/vt_mix.tcl \
	  > $(CHECK_CASES)/slvt.log 2>&1 \
	  && { echo "vt_mix passed a design of mostly SLVT cells"; exit 1; } || true
	grep "^FAIL slvt_cell_percent " $(CHECK_CASES)/slvt.log

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
check-outline: $(CHECK_FLOORPLAN)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_FLOORPLAN) $(CHECK_OPENROAD) tests/checks/outline.tcl 2>&1 | tee $(CHECK_DIR)/outline.log

check-outline-fails: $(CHECK_FLOORPLAN)
	@mkdir -p $(CHECK_CASES)
	CASE_IN=$(CHECK_FLOORPLAN) CASE_OUT=$(CHECK_CASES)/wide_core.odb $(CHECK_OPENROAD) \
	  tests/cases/wide_core.tcl > $(CHECK_CASES)/wide_core_case.log 2>&1
	CHECK_DB=$(CHECK_CASES)/wide_core.odb $(CHECK_OPENROAD) tests/checks/outline.tcl \
	  > $(CHECK_CASES)/wide_core.log 2>&1 \
	  && { echo "outline passed a 5:1 core"; exit 1; } || true
	grep "^FAIL core_aspect " $(CHECK_CASES)/wide_core.log
