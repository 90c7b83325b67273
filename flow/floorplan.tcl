# ============================================================================
# floorplan.tcl : outline, macros, pins, rows and taps of lmb
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An unclocked register or an endpoint without a constraint stops the flow
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained or unclocked timing objects"
}

# ============================================================================
# Outline
# ============================================================================
# The 4:1 die fixed at RTL freeze; a later netlist moves only the utilization
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set margin     $::env(CORE_MARGIN)
set core_w     [expr {$::env(DIE_WIDTH) - 2 * $margin}]
set core_h     [expr {$::env(DIE_HEIGHT) - 2 * $margin}]
foreach {size step} [list $core_w $site_width $core_h $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "core size $size um is not a whole number of $step um steps"
  }
}

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 [expr {$core_w + 2 * $margin}] [expr {$core_h + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_w + $margin}] [expr {$core_h + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The start utilization stays in the database for the floorplan check
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_w $core_h $start_utilization]

set core   [$block getCoreArea]
set x_min  [um [$core xMin]]
set y_min  [um [$core yMin]]
set x_max  [um [$core xMax]]
set y_max  [um [$core yMax]]
set x_mid  [expr {($x_min + $x_max) / 2.0}]
set band   $::env(PIN_BAND)

# ============================================================================
# Macros
# ============================================================================
proc macro_group {macros master pattern count} {
  set found {}
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] != $count} {
    error "expected $count $master matching $pattern, found [llength $found]"
  }
  return $found
}

# Put a macro's lower left corner at (x, y) in the given orientation. Its
# pins are 24 nm squares on M4 along a vertical edge, which the router reaches
# only by M4 from the side, so the pin centres are moved onto M4 tracks
# (inward from the core edge that the macro is flush with).
proc place_macro_at {inst orient x y snap} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set pin [$iterm getBBox]
  set offset [expr {($origin - [$pin yCenter]) % $step}]
  if {$snap eq "down" && $offset > 0} {
    set offset [expr {$offset - $step}]
  }
  lassign [$inst getLocation] lx ly
  $inst setLocation $lx [expr {$ly + $offset}]
  $inst setPlacementStatus FIRM
}

set queue0 [macro_group $macros fakeregfile_128x64 $::env(QUEUE0_MACROS) 3]
set queue1 [macro_group $macros fakeregfile_128x64 $::env(QUEUE1_MACROS) 3]
set writes [macro_group $macros fakeram7_64x256    $::env(WRITE_MACROS)  2]
set replay [macro_group $macros fakeram_256x128    $::env(REPLAY_MACROS) 2]

# ----------------------------------------------------------------------------
# Read queues
# ----------------------------------------------------------------------------
# Port 0 at the west end and port 1 at the east end, against the south edge
# beside their read data pins. Pins face the middle of the strip, each RF with
# its hold buffer band in front before the next one.
set rf_w [um [[[lindex $queue0 0] getMaster] getWidth]]
set rf_h [um [[[lindex $queue0 0] getMaster] getHeight]]
set index 0
foreach inst $queue0 {
  place_macro_at $inst MY [expr {$x_min + $index * ($rf_w + $band)}] $y_min up
  incr index
}
set index 0
foreach inst $queue1 {
  place_macro_at $inst R0 [expr {$x_max - $rf_w - $index * ($rf_w + $band)}] $y_min up
  incr index
}
set queue1_west [expr {$x_max - 3 * $rf_w - 3 * $band}]

# ----------------------------------------------------------------------------
# Write buffer
# ----------------------------------------------------------------------------
# Back to back at mid-length against the south edge, between the two write
# FIFOs: macro A faces west toward port 0, macro B east toward port 1
set wb_w [um [[[lindex $writes 0] getMaster] getWidth]]
place_macro_at [lindex $writes 0] R0 [expr {$x_mid - $wb_w}] $y_min up
place_macro_at [lindex $writes 1] MY $x_mid $y_min up

# ----------------------------------------------------------------------------
# Replay buffer
# ----------------------------------------------------------------------------
# The RAMs stand upright in the TX half, flush with the north edge, just west
# of the port 1 queues, pins facing west into the TX logic. Turned by R90
# their M4 pins face north or south, where the router finds no access point.
set ram_w [um [[[lindex $replay 0] getMaster] getWidth]]
set ram_h [um [[[lindex $replay 0] getMaster] getHeight]]
set below [expr {$y_max - $y_min - $ram_h}]
set ram_east [expr {$queue1_west - $::env(EDGE_CLEARANCE)}]
set index 0
foreach inst [lreverse $replay] {
  set x [expr {$ram_east - ($index + 1) * $ram_w - $index * $band}]
  place_macro_at $inst R0 $x [expr {$y_max - $ram_h}] down
  incr index
}

# A core under 94 um leaves a sliver under the RAMs too narrow for rows of
# logic, so the placer is kept out of it and it counts as part of their
# footprint. The blockage is soft because the taps in its rows must stay.
set ram_west [expr {$ram_east - 2 * $ram_w - $band}]
set sliver {}
if {$below > 0.05 && $below < $::env(EDGE_CLEARANCE)} {
  set ram_bottom [um [[[lindex $replay 0] getBBox] yMin]]
  set sliver [list [expr {$ram_west - $band}] $y_min $ram_east $ram_bottom]
  set blockage [odb::dbBlockage_create $block [dbu [lindex $sliver 0]] [dbu $y_min] [dbu $ram_east] [dbu $ram_bottom]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
# Inside the core, clear of each other and of every pin band, and flush with
# a core edge or at least the clearance away from it
proc pin_band {inst band} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set left  [um [$box xMin]]
  set right [um [$box xMax]]
  if {[[$iterm getBBox] xCenter] < ([$box xMin] + [$box xMax]) / 2} {
    return [list [expr {$left - $band}] [um [$box yMin]] $left [um [$box yMax]]]
  }
  return [list $right [um [$box yMin]] [expr {$right + $band}] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}

set placed [concat $queue0 $queue1 $writes $replay]
set boxes {}
foreach inst $placed {
  set box [$inst getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign $rect x0 y0 x1 y1
  if {$x0 < $x_min - 0.001 || $y0 < $y_min - 0.001 || $x1 > $x_max + 0.001 || $y1 > $y_max + 0.001} {
    error "[$inst getName] lies outside the core"
  }
  set blocked [expr {$inst in $replay && [llength $sliver]}]
  foreach gap [list [expr {$x0 - $x_min}] [expr {$y0 - $y_min}] [expr {$x_max - $x1}] [expr {$y_max - $y1}]] {
    if {$gap > 0.05 && $gap < $::env(EDGE_CLEARANCE) && !($blocked && abs($gap - $below) < 0.1)} {
      error [format "%s lies %.2f um from a core edge" [$inst getName] $gap]
    }
  }
  lappend boxes [list $inst $rect [pin_band $inst $band]]
}
foreach a $boxes {
  foreach b $boxes {
    if {[lindex $a 0] eq [lindex $b 0]} continue
    if {[overlaps [lindex $a 1] [lindex $b 1]]} {
      error "[[lindex $a 0] getName] overlaps [[lindex $b 0] getName]"
    }
    if {[overlaps [lindex $a 2] [lindex $b 1]]} {
      error "[[lindex $b 0] getName] sits in the pin band of [[lindex $a 0] getName]"
    }
  }
}

# ============================================================================
# Blockages
# ============================================================================
# The band in front of each macro's pins is kept for hold buffers, which may
# stand in a soft blockage. Placement hardens it while it places logic.
foreach entry $boxes {
  lassign [lindex $entry 2] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu [expr {max($x0, $x_min)}]] [dbu $y0] \
    [dbu [expr {min($x1, $x_max)}]] [dbu $y1]]
  $blockage setSoft
}

# Channel mouths: the gaps between the replay RAMs and the port 1 queues,
# and under the replay RAMs, would fill with logic and choke the buses
set mouth [odb::dbBlockage_create $block [dbu $ram_east] [dbu [expr {$y_min + $rf_h}]] \
  [dbu $queue1_west] [dbu $y_max]]
$mouth setSoft

# ============================================================================
# Pins
# ============================================================================
proc ports {patterns {direction ""}} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [string map {\\ ""} [$bterm getName]]]} continue
      if {$direction ne "" && [$bterm getIoType] ne $direction} continue
      lappend found [$bterm getName]
    }
  }
  if {![llength $found]} {
    error "no port matches $patterns $direction"
  }
  return [lsort -unique $found]
}

proc region {side from to} {
  return [format "%s:%.3f-%.3f" $side $from $to]
}

set die_w    [um [[$block getDieArea] xMax]]
set die_h    [um [[$block getDieArea] yMax]]
set die_mid  [expr {$die_w / 2.0}]
set quarter  [expr {$die_w / 4.0}]
set clock_gap 2.0

# North: link RX in the west half, TX in the east half, core_clk between
set_io_pin_constraint -region [region top 0 [expr {$die_mid - $clock_gap}]] \
  -pin_names [concat [ports link_rx_*] [ports core_rst_n]]
set_io_pin_constraint -region [region top [expr {$die_mid + $clock_gap}] $die_w] \
  -pin_names [ports link_tx_*]

# South: each port's read data at its end of the strip, write data toward
# the middle, commands between; the DFI clock and reset at the midpoint
proc except {names excluded} {
  return [lmap name $names {expr {$name in $excluded ? [continue] : $name}}]
}
set dfi0_read  [except [ports dfi0_rddata*] [ports dfi0_rddata_en*]]
set dfi0_write [except [ports dfi0_wrdata*] [ports dfi0_wrdata_en*]]
set dfi0_other [except [ports dfi0_*] [concat $dfi0_read $dfi0_write]]
set dfi1_read  [except [ports dfi1_rddata*] [ports dfi1_rddata_en*]]
set dfi1_write [except [ports dfi1_wrdata*] [ports dfi1_wrdata_en*]]
set dfi1_other [except [ports dfi1_*] [concat $dfi1_read $dfi1_write]]

set_io_pin_constraint -region [region bottom 0 [expr {$quarter * 0.8}]] -pin_names $dfi0_read
set_io_pin_constraint -region [region bottom [expr {$quarter * 0.8}] [expr {$quarter * 1.2}]] -pin_names $dfi0_other
set_io_pin_constraint -region [region bottom [expr {$quarter * 1.2}] [expr {$die_mid - $clock_gap}]] -pin_names $dfi0_write
set_io_pin_constraint -region [region bottom [expr {$die_mid + $clock_gap}] [expr {$die_w - $quarter * 1.2}]] -pin_names $dfi1_write
set_io_pin_constraint -region [region bottom [expr {$die_w - $quarter * 1.2}] [expr {$die_w - $quarter * 0.8}]] -pin_names $dfi1_other
set_io_pin_constraint -region [region bottom [expr {$die_w - $quarter * 0.8}] $die_w] -pin_names $dfi1_read

# East: AXI above the port 1 queues; west: test pins above the port 0 queues
set side_low [expr {[um [$core yMin]] + $rf_h + $band}]
set_io_pin_constraint -region [region right $side_low $die_h] \
  -pin_names [concat [ports axi_*] [ports {cfg_clk cfg_rst_n}]]
set_io_pin_constraint -region [region left $side_low $die_h] \
  -pin_names [ports {scan_*}]

# Clock roots sit exactly at the midpoints of their edges
set pin_w 0.024
set pin_l 0.24
place_pin -pin_name core_clk -layer $::env(PIN_LAYER_V) \
  -location [list $die_mid [expr {$die_h - $pin_l / 2}]] -pin_size [list $pin_w $pin_l]
place_pin -pin_name dfi_clk -layer $::env(PIN_LAYER_V) \
  -location [list [expr {$die_mid - 0.48}] [expr {$pin_l / 2}]] -pin_size [list $pin_w $pin_l]
place_pin -pin_name dfi_rst_n -layer $::env(PIN_LAYER_V) \
  -location [list [expr {$die_mid + 0.48}] [expr {$pin_l / 2}]] -pin_size [list $pin_w $pin_l]

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Rows and taps
# ============================================================================
# Rows are cut 1 um around the macros, and each row gets taps within the
# kit's distance
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $::env(STAGE_OUT)
