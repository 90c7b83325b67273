# ============================================================================
# shift_hold.tcl : hold repair of the scan shift paths
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
set_propagated_clock [all_clocks]
set_dont_use $::env(PNR_DONT_USE)

# Shift paths run flop to flop along each chain and through the lockup
# latches, on scan_clk through all three trees. Setup has 10 ns, so only
# hold needs repair here, and functional paths are not touched by it.
estimate_parasitics -placement
report_worst_slack -min -digits 1
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement -max_displacement {100 60}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(STAGE_OUT)
