# ============================================================================
# shift_hold.tcl : hold repair of the scan shift paths
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
# Wire estimates ahead of the SDC, whose port budgets choose their
# reference pin (the register clock pin at the mean arrival) when it is read
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement
source $::env(FLOW_DIR)/shift_sdc.tcl
read_shift_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(PNR_DONT_USE)

# Shift paths run flop to flop along each chain and through the lockup
# latches, on scan_clk through all three trees. Setup has 10 ns, so only
# hold needs repair here, and functional paths are not touched by it.
#
# The SDC is read with scan_en free (flow/shift_sdc.tcl), so the registers
# behind clock gates are timed as in sign-off (run route-9: 64 shift hold
# misses at FF in sign-off; a session with scan_en free found 63 on the
# same database, one with it held found 19, see the route-10 record,
# section 2), and the scan enable pins that this makes into hold endpoints
# are taken out of the repair by a false path.
set se_pins [get_pins -hierarchical */SE]
puts "shift_hold: scan_en free; [llength $se_pins] scan enable pins out of the hold repair"
if {[llength $se_pins] == 0} {
  error "shift_hold: no scan enable pin found"
}
set_false_path -hold -to $se_pins
estimate_parasitics -placement
report_worst_slack -min -digits 1
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Synchronizer first stages take a larger margin. Their launch and capture
# registers sit on different trunk clocks, which share only scan_clk in
# shift mode, and their drift from here to sign-off is the trees' (run
# route-14: -0.055 ps at FF on u_cmd_path.u_write_sync.stage1[0], 15.1 ps
# under the 15 ps margin). In func mode these paths are the bounded
# crossings of the SDC (a period of the capture clock, clock latency
# ignored), so a delay cell costs them nothing that matters. A 20 ps margin
# for all shift paths put 7,181 buffers in at this stage against 929 at
# 15 ps, since most scan steps lie between the two.
set sync_pins [get_pins -quiet *u_*sync*stage1*/D]
if {[llength $sync_pins] == 0} {
  error "shift_hold: no synchronizer first stage found"
}
set sync_cells 0
foreach pin $sync_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < 3} {incr i} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $::env(SHIFT_SYNC_HOLD_MARGIN_PS)} break
    insert_buffer -buffer_cell $::env(SHIFT_SYNC_HOLD_CELL) -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sync_hold
    estimate_parasitics -placement
    puts [format "shift_hold: delay cell before %s at %.1f ps" [get_full_name $pin] $slack]
    incr sync_cells
  }
}
puts "shift_hold: [llength $sync_pins] synchronizer first stages, $sync_cells delay cells added"

detailed_placement -max_displacement {100 60}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(STAGE_OUT)
