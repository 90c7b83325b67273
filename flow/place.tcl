# ============================================================================
# place.tcl : global placement, repair and detailed placement of lmb
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

set reports $::env(REPORT_DIR)

if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked timing objects"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, so the test mode pins get
# their buffers by insert_buffer
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach name {scan_mode scan_en} {
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L
}
repair_design

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -skip_pin_swap -max_passes 4

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage place

# Congestion estimate from a global route that is not kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt \
  -verbose
