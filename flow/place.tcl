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

if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked timing objects"
}

# ----------------------------------------------------------------------------
# Pin bands
# ----------------------------------------------------------------------------
# Soft, the bands in front of the macro pins took 44 gates and flops, so
# they are hard while logic is placed. Hard blockages fail check_placement
# on the taps inside them, so they are soft again before the check.
set block [ord::get_db_block]
set band  [expr {round($::env(PIN_BAND) * [$block getDbUnitsPerMicron])}]
set bands {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && abs([$box getDX] - $band) <= 1} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
set hard [lmap box $bands {odb::dbBlockage_create $block {*}$box}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
# The test pins switch in shift mode, but case analysis hides them from
# buffer_ports and their nets from repair_design, which left scan_en driving
# 14,000 SE pins unbuffered. They are repaired as free pins, then held again
# for functional timing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port buffers start at their pins, and pins over the macros flush with the
# edge are far from a free row. With the bands hard, the default reach
# (500 sites, 100 rows) left 66 port and wire buffers unplaced (DPL-0036).
set reach {100 60}
detailed_placement -max_displacement $reach
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -skip_pin_swap -max_passes 4

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement -max_displacement $reach
optimize_mirroring

foreach blockage $hard {
  odb::dbBlockage_destroy $blockage
}
foreach box $bands {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
check_placement -verbose

# Buffers from the repairs join the supply nets like every other cell
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not on VDD or VSS"
}

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
