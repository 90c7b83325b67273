# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# openroad -exit -no_init tests/check_floorplan.tcl, with CHECK_LAYOUT (an
# .odb, or a .def read over the kit's LEFs) and CHECK_SETTINGS (config.mk)

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 DIE_WIDTH 371.52 DIE_HEIGHT 94.50} {
  set value [setting $name]
  if {$value ne $expected} {
    fail "setting $name is '$value', expected $expected"
  } else {
    pass "setting $name = $value"
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# ----------------------------------------------------------------------------
# Outline and start utilization
# ----------------------------------------------------------------------------
set ratio [expr {$core_h > 0 ? $core_w / $core_h : 0}]
if {abs($ratio - 4.0) > 0.02} {
  fail [format "core is %.2f x %.2f um, aspect %.3f, expected 4:1" $core_w $core_h $ratio]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_w $core_h $ratio]
}

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  fail "no start utilization recorded by the floorplan"
} else {
  set start [$property getValue]
  if {abs($start - 52.0) > 0.5} {
    fail [format "start utilization %.2f%%, expected 52%%" $start]
  } else {
    pass [format "start utilization %.2f%%" $start]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Upright only: turned, the kit RAMs' M4 pins get no router access point.
# Every macro is flush with the core edge or at least 10 um from it, and
# nothing but buffers, inverters and taps stands in its 5 um pin band.
set clearance [setting EDGE_CLEARANCE]
set band      [setting PIN_BAND]
set expected_orient [dict create \
  fakeregfile_128x64 {R0 MY} fakeram7_64x256 {R0 MY} fakeram_256x128 {R0}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}

# A narrow gap to the core edge is accepted only where a placement blockage
# fills it, so that it holds no logic
proc blocked {inst edge} {
  set box  [$inst getBBox]
  set core [$::block getCoreArea]
  switch $edge {
    west  { set gap [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set gap [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] }
    south { set gap [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] }
    north { set gap [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]] }
  }
  lassign $gap x0 y0 x1 y1
  foreach blockage [$::block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

set bands {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {[dict exists $expected_orient $master] && $orient ni [dict get $expected_orient $master]} {
    fail "$name ($master) is $orient, expected one of [dict get $expected_orient $master]"
  }
  set box [$inst getBBox]
  foreach {edge gap} [list west [um [expr {[$box xMin] - [$core xMin]}]] \
                           south [um [expr {[$box yMin] - [$core yMin]}]] \
                           east [um [expr {[$core xMax] - [$box xMax]}]] \
                           north [um [expr {[$core yMax] - [$box yMax]}]]] {
    if {$gap < -0.001} {
      fail "$name lies outside the core on the $edge"
    } elseif {$gap > 0.05 && $gap < $clearance && ![blocked $inst $edge]} {
      fail [format "%s is %.2f um from the %s core edge" $name $gap $edge]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  if {[[$iterm getBBox] xCenter] < ([$box xMin] + [$box xMax]) / 2} {
    lappend bands [list $name [expr {[$box xMin] - round($band * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend bands [list $name [$box xMax] [$box yMin] [expr {[$box xMax] + round($band * $dbu)}] [$box yMax]]
  }
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  foreach entry $bands {
    lassign $entry owner x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    if {[$master isBlock]} {
      fail "macro [$inst getName] sits in the pin band of $owner"
    } elseif {![regexp {^(BUF|INV|HB|TAPCELL)} [$master getName]]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders logic cells stand in macro pin bands"
} else {
  pass "macro pin bands hold only buffers, inverters and taps"
}

# ----------------------------------------------------------------------------
# Pins by prefix
# ----------------------------------------------------------------------------
# Edge, and the stretch along it as fractions of the edge length
set sides {
  core_clk      {north 0.49 0.51}
  core_rst_n    {north 0.0 0.5}
  link_rx_*     {north 0.0 0.5}
  link_tx_*     {north 0.5 1.0}
  dfi_clk       {south 0.49 0.51}
  dfi_rst_n     {south 0.49 0.51}
  dfi0_*        {south 0.0 0.5}
  dfi1_*        {south 0.5 1.0}
  axi_*         {east 0.0 1.0}
  cfg_clk       {east 0.0 1.0}
  cfg_rst_n     {east 0.0 1.0}
  scan_*        {west 0.0 1.0}
}

set misplaced 0
set checked   0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} {
      set rule $expected
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no side rule"
    continue
  }
  set box [$bterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [dict create \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  lassign $rule side from to
  set along [expr {$edge in {north south} ? ($x - [$die xMin]) / double([$die dx]) : ($y - [$die yMin]) / double([$die dy])}]
  incr checked
  if {$edge ne $side} {
    fail "pin $name on the $edge edge, expected $side"
    incr misplaced
  } elseif {$along < $from - 0.001 || $along > $to + 0.001} {
    fail [format "pin %s at %.3f of the %s edge, expected %.2f to %.2f" $name $along $side $from $to]
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "$checked pins on their edges"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set keep  [setting SCAN_KEEP]
set plain 0
set scan  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    set listed 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      incr plain
    }
  }
}
if {$plain > 0} {
  fail "$plain plain flops left after the scan swap"
} elseif {$scan == 0} {
  fail "no scan flops"
} else {
  pass "$scan scan flops, no plain flop left"
}

if {$failures > 0} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
