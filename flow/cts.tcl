# ============================================================================
# cts.tcl : clock trees, macro clock taps, timing repair
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
source $::env(FLOW_DIR)/offsets.tcl

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The platform's clock wire estimate is M1-like (51 ohm/um); the tree is
# routed on M4 to M7, which M5 represents far better.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder clusters the macros on their own branch and clocks them
# well ahead of the registers. They are taken off and hung on the finished
# tree at the level that their scheduled offset asks for.
set macro_pins [clock_taps::detach_macro_clocks $block]
puts "Macro clock pins detached: [llength $macro_pins]"
set register_pins [clock_taps::detach_register_clocks $block $clock_offsets]
puts "Register clock pins detached for early offsets: [llength $register_pins]"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The RTL names the smallest RVT gate. A stronger SLVT gate drives the root
# of its branch sooner, which keeps gated registers near the free ones.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates on $::env(CTS_GATE_CELL): $gates"

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# core_clk and dfi_clk reach both ends of the strip. Each gets a root buffer
# at its test clock mux and a balanced trunk with taps along the middle row,
# and the tree builder makes only the local trees under the taps and the
# clock gates.
set cts_nets {}
if {$::env(CTS_TRUNK_LEVELS) > 0} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  # Double spacing at the layers' own width. The kit's rules bar a width
  # that is an even multiple of the minimum (M4.W.3 to M6.W.3), and wide
  # trunk wires broke its rectangle and bend rules too (route-3 sign-off).
  # Routing the trunk nets alone on the route-4 tree database, the router
  # had 184 markers at double width, 163 at triple width and 18 at the
  # layers' width when 60% through its first pass.
  create_ndr -name clock_trunk \
    -width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set ndr [$block findNonDefaultRule clock_trunk]
  foreach port $::env(CTS_TRUNK_CLOCKS) {
    set taps [clock_trunk::build $block $port $::env(CTS_TRUNK_LEVELS) $::env(CTS_TRUNK_BUF) \
      $::env(CTS_TAP_BUF) $ndr]
    puts "Trunk of $port: [llength $taps] taps"
    lappend cts_nets {*}$taps
  }
  foreach port $::env(CTS_LOCAL_CLOCKS) {
    lappend cts_nets [[clock_trunk::output_net [clock_trunk::mux_of $block $port]] getName]
  }
  lappend cts_nets {*}[clock_trunk::gated_nets $block]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set cts_args [list \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets]
if {[llength $cts_nets] > 0} {
  lappend cts_args -clk_nets [join $cts_nets " "]
}
clock_tree_synthesis {*}$cts_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$::env(CTS_GATES_ON_TRUNK) && [llength $cts_nets] > 0} {
  puts "Clock gates moved onto the trunk row: [clock_trunk::gates_to_row $block]"
  detailed_placement -max_displacement {20 10}
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Balance the local trees
# ----------------------------------------------------------------------------
# Each trunk clock is balanced on its own, since core_clk and dfi_clk meet
# only at bounded asynchronous crossings. cfg_clk's tree joins core_clk's,
# whose 2:1 paths it shares. With one target for all (route-13) every dfi_clk
# register sat behind 2 to 4 delay cells set by core_clk's gated trees.
if {[llength $cts_nets] > 0} {
  set groups [dict create]
  foreach root $cts_nets {
    set port [clock_trunk::root_port $block $root]
    dict lappend groups [expr {$port eq "" ? "core_clk" : $port}] $root
  }
  dict for {port roots} $groups {
    set added [clock_taps::balance_roots $block $roots $::env(CTS_BALANCE_PERCENTILE) \
      $::env(CTS_DELAY_CELL) $::env(CTS_BALANCE_TOLERANCE_PS) $::env(REPORT_DIR)/clock_balance_$port.rpt \
      clock_delay_$port]
    puts "Clock delay cells added under $port: $added"
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro and early register clock taps
# ----------------------------------------------------------------------------
# After the balance, so that each pin's target is read from the arrivals
# that the balance leaves. Hung before it, in run route-3, the write buffer
# macros ended at most 17 ps from the mean on the routed database, against
# an offset of -50 ps.
set macro_buffers [clock_taps::attach_macro_clocks $block [concat $macro_pins $register_pins] \
  $clock_offsets $::env(REPORT_DIR)/macro_clock_taps.rpt $::env(CTS_MACRO_BUF)]
puts "Macro clock buffers: $macro_buffers"
estimate_parasitics -placement
puts "Macro clock buffers moved to settle their pins: [clock_taps::settle_macro_clocks $block \
  $::env(REPORT_DIR)/macro_clock_settle.rpt $::env(CTS_MACRO_SETTLE_PS) $::env(CTS_MACRO_SETTLE_ROUNDS)]"

puts "Lockup latches raised: [clock_taps::raise_lockups $block scan_lockup_* $::env(CTS_LOCKUP_RAISE)]"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalize the tree
# ----------------------------------------------------------------------------
set reach {100 60}
detailed_placement -max_displacement $reach

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Each chain keeps its flops and ends, and steps from leaf net to leaf net of
# the built tree as seldom as it can (scan_stitch.tcl), which rewrites the
# chain list for the shift simulation. The new scan steps are repaired as
# free nets, as at the stitch, then held again for functional timing.
set ::env(SCAN_REORDER) 1
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
detailed_placement -max_displacement $reach

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORT_DIR)/cts_skew.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
# The kit's HB delay cells fall under the weak-cell pattern of the don't-use
# list, and hold repair is cheaper with them.
unset_dont_use $::env(HOLD_CELLS)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -skip_pin_swap -max_passes 4
# The hold buffers may not pass their share of the cells. Repair that
# reaches it stops with RSZ-0060 and leaves the rest to later stages and the
# reports, so the stage still writes its database.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  puts "Hold repair stopped: $message"
}
set_dont_use $::env(HOLD_CELLS)

detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose

global_connect
clock_taps::require_supplies $block

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(STAGE_OUT)
