# ============================================================================
# outline.tcl : fixed die, core aspect and utilization
# ============================================================================

set here [file dirname [info script]]
source $here/common.tcl

set block [load_layout]
set dbu [$block getDbUnitsPerMicron]
puts "Figures in um, um2 and percent"

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {$core_w <= 0 || $core_h <= 0} {
  abort core "no core area in $::env(CHECK_DB)"
}
note die_area   [expr {$die_w * $die_h}]
note core_width  $core_w
note core_height $core_h

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------
# The netlist's cells and the macros, as the floorplan counts them before
# it adds the taps
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[physical_only $master]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area <= 0} {
  abort cell_area "no standard cell in $::env(CHECK_DB)"
}
at_least macros $macros 10
note cell_area  $cell_area
note macro_area $macro_area
note tap_area   $tap_area

# ----------------------------------------------------------------------------
# Aspect, fixed die and utilization
# ----------------------------------------------------------------------------
# The die is fixed at the RTL freeze outline, so a new netlist moves only
# the utilization inside it. The core is rounded to whole rows and sites,
# which moves the aspect by less than 0.001.
set core_area [expr {$core_w * $core_h}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
within core_aspect [expr {$core_w / $core_h}] 4.0 0.02
within die_width  $die_w 371.52 0.001
within die_height $die_h 94.50 0.001
note start_utilization $start
note utilization_with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

# The figure that the floorplan recorded must be the one measured here
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  result FAIL recorded_start_utilization - $start
} else {
  within recorded_start_utilization [$property getValue] $start 0.05
}

finish outline
