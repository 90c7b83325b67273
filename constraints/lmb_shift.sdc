# ============================================================================
# lmb_shift.sdc : scan shift mode constraints of lmb
# ============================================================================
# Units: ps and fF

source /opt/signoff/sdc.tcl

proc required {objects what} {
  if {[llength $objects] == 0} {
    error "lmb_shift.sdc: $what matches nothing"
  }
  return $objects
}

set scan_period 10000

# ============================================================================
# Clocks
# ============================================================================
# Only scan_clk toggles in shift. The test clock muxes hand it to every
# functional clock tree, so it is the one clock of this mode.
create_clock -name scan_clk -period $scan_period [required [get_ports scan_clk] scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Test mode high: scan_clk drives every clock root through its mux
set_case_analysis 1 [required [get_ports scan_mode] scan_mode]
# Scan enable high: every scan flop shifts and every clock gate is open
set_case_analysis 1 [required [get_ports scan_en] scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [required [get_ports axi_* -filter "direction == output"] "axi outputs"]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only
set macro_cells [required [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_128x64}] macros]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# scan_clk: every port
# ============================================================================
# The tester drives and samples every pin against scan_clk, 40% of the
# period each way
set scan_outside [at_mean_arrival scan_clk]
set inputs  [required [all_inputs -no_clocks] inputs]
set outputs [required [all_outputs] outputs]
set_input_delay  {*}$scan_outside -max [expr {0.4 * $scan_period}] $inputs
set_input_delay  {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max [expr {0.4 * $scan_period}] $outputs
set_output_delay {*}$scan_outside -min 0 $outputs
