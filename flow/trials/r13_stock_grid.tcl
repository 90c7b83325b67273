# ============================================================================
# r13_stock_grid.tcl : the kit's stock grid on the rotated RAM
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_IN)

# The kit's grid joins macros by M4 to M5 vias only
source $::env(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
pdngen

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
  puts "R13 stock grid $name vias on RAM M4 stripes: $landed"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(TRIAL_DIR)/stock_grid_$net.rpt
}
