# ============================================================================
# route.tcl : detailed route, antenna repair, then filler cells
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {![grt::have_routes]} {
  error "the database holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -output_maze $::env(REPORT_DIR)/route_maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -drc_report_iter_step 1 \
  -verbose 1]
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each repair moves diodes in, which the router then connects
for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Fill goes in after routing, as in the stock flow, and only the kit's
# filler cells, which draw nothing but their rails. Placed before it (run
# route-1), the 110,017 filler and decap cells doubled the instances that
# the router holds, and its first pass used 31 GB.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db $::env(STAGE_OUT)
