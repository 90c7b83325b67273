# ============================================================================
# scan.mk : scan chain stitching stage and shift simulation
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
export SCAN_CHAINS         := 16
export SCAN_LOCKUP_RISING  := DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_FALLING := DHLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER    := BUFx4_ASAP7_75t_L
# Flops that never drive scan_out: synchronizer first stages, the reset
# synchronizers, and registers on an early clock offset (flow/offsets.tcl).
# A chain's last flop is a port register of scan_out in func mode: in run
# route-5, chain 15 ended on u_link_tx.acked_seq_q[0], whose -80 ps offset
# put it 53.1 ps from the clock's mean against signoff's 50.
export SCAN_NO_END         := *u_*sync*stage1* *_reset_sync.* *u_link_tx.acked_seq_q*

STITCH_SETTINGS := $(PLACE_SETTINGS) PIN_BAND SCAN_CHAINS SCAN_LOCKUP_RISING \
                   SCAN_LOCKUP_FALLING SCAN_PORT_BUFFER SCAN_NO_END

SCAN_BENCH := build/bench/scan

.PHONY: stitch check-stitch-fails check-scan-trace check-scan check-scan-fails

# ----------------------------------------------------------------------------
# Stitching after placement
# ----------------------------------------------------------------------------
$(BUILD)/stitch.key: $(BUILD)/place.odb FORCE
	$(call key,$@,$(BUILD)/place.odb flow/scan_stitch.tcl flow/libraries.tcl $(SDC_FUNC),$(STITCH_SETTINGS))

$(BUILD)/stitch.odb: $(BUILD)/stitch.key
	STAGE_IN=$(BUILD)/place.odb STAGE_OUT=$@ $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/stitch.log

stitch: $(BUILD)/stitch.odb

# Four faults in a copy of the stitched database, which the trace must name.
# The faults are placed from that database's own chain list, traced from it
# first: the clock-tree stage reorders the chains and rewrites
# reports/scan_chains.json, which then no longer describes stitch.odb.
check-stitch-fails: $(BUILD)/stitch.odb
	@mkdir -p $(SCAN_BENCH)/stitch_trace
	SCAN_CHECK_ONLY=1 STAGE_IN=$(BUILD)/stitch.odb REPORT_DIR=$(CURDIR)/$(SCAN_BENCH)/stitch_trace \
	  $(OPENROAD) flow/scan_stitch.tcl > $(SCAN_BENCH)/stitch_trace/trace.log 2>&1
	bash tests/scan/stitch_fails.sh $(BUILD)/stitch.odb $(SCAN_BENCH)/stitch_trace/scan_chains.json $(SCAN_BENCH)/stitch_faults

# The chains traced again on the final database, after clock trees, hold
# buffers and ECO
check-scan-trace: $(BUILD)/final.odb
	@mkdir -p $(SCAN_BENCH)/final_trace
	SCAN_CHECK_ONLY=1 STAGE_IN=$(BUILD)/final.odb REPORT_DIR=$(CURDIR)/$(SCAN_BENCH)/final_trace \
	  $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(SCAN_BENCH)/final_trace/trace.log

# ----------------------------------------------------------------------------
# Shift simulation of the final netlist
# ----------------------------------------------------------------------------
check-scan:
	SCAN_SIM_THREADS=4 bash tests/scan/run.sh $(BUILD)/final.v $(REPORTS)/scan_chains.json $(SCAN_BENCH)/final

# Chain 5 is broken in a copy of the netlist, which the check must refuse
check-scan-fails:
	SCAN_SIM_THREADS=4 bash tests/scan/run_fails.sh $(BUILD)/final.v $(REPORTS)/scan_chains.json $(SCAN_BENCH)/broken
