# ============================================================================
# grt.tcl : global route, repair on routed estimates, antennas
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "Before repair at global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
set reach {100 60}
# The scan nets switch in shift mode, which case analysis on the test pins
# hides from repair_design: run route-3 ended with a scan_in net at 524 ps
# of slew on its first SI pin. They are repaired as free nets here too.
# Repair aims a margin under the limits: run route-5 had one slew miss here
# and 324 after detailed routing (output port buffers' inputs and long nets
# up to 495 ps against 320).
# A fanout limit of the flow's own (the SDC sets none): the kit's vias cost
# some 50 ohm each, and a net of many loads climbs and drops through them
# to every pin. Run route-12's one slew miss was such a net, 76 loads of one
# buffer within 12 by 10 um: 6.9 kohm in its extracted resistors, 107 ps
# of wire delay and 328 ps of slew at its far pins at FF, where its driver
# put out 48 ps.
set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
proc repair_design_free {} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}
repair_design_free
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_design.rpt

estimate_parasitics -global_routing
unset_dont_use $::env(HOLD_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -skip_pin_swap -max_passes 4
# Setup repair removes buffers, the scan_in[1] buffer's among them (route-5
# ended with 526 ps on chain 1's first SI pin): repair the design again
# before hold repair
repair_design_free
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/grt_antennas.rpt

global_connect
estimate_parasitics -global_routing
puts "After repair at global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/grt_electrical.rpt

write_db $::env(STAGE_OUT)
