# ============================================================================
# r13_route.tcl : route the rotated RAM trial and check its grid
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(TRIAL_DIR)/route_grid_${net}_$::env(R13_ORIENT).rpt
}

# Vias that land on the RAM's own M4 stripes
set block [ord::get_db_block]
set box   [[$block findInst u_ram] getBBox]
foreach name {VDD VSS} {
  set landed 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
          [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        incr landed
      }
    }
  }
  puts "R13 $name vias on RAM M4 stripes: $landed"
}

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
global_placement -density 0.6
detailed_placement
check_placement -verbose

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(TRIAL_DIR)/congestion_$::env(R13_ORIENT).rpt

detailed_route -output_drc $::env(TRIAL_DIR)/route_drc_$::env(R13_ORIENT).rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Pin access on the RAM
# ----------------------------------------------------------------------------
set open_pins 0
foreach iterm [[$block findInst u_ram] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] eq "NULL"} {
    puts "R13 unrouted RAM pin [[$iterm getMTerm] getName]"
    incr open_pins
  }
}
puts "R13 RAM signal pins without a wire: $open_pins"
write_db $::env(STAGE_OUT)
write_def $::env(TRIAL_DIR)/routed_$::env(R13_ORIENT).def
