# ============================================================================
# clock_breakdown.tcl : clock insertion delay by tree stage
# ============================================================================

set here [file dirname [info script]]
source $here/../tests/checks/common.tcl
source $here/../tests/checks/clock_sinks.tcl

set corner      [setting CHECK_CORNER ss]
set report_file [setting BREAKDOWN_REPORT]
set latest_file [setting BREAKDOWN_LATEST]
set clocks      {core_clk dfi_clk}
file mkdir [file dirname $report_file]
set out [open $report_file w]

proc say {args} {
  puts $::out [join $args]
  puts [join $args]
}

# ----------------------------------------------------------------------------
# Session as sign-off times its corners
# ----------------------------------------------------------------------------
# The SPEF is read before the SDC, whose port budgets take the mean clock
# arrival, and again after it, as sign-off's session does.
switch $corner {
  ss {
    source $::env(FLOW_DIR)/libraries.tcl
  }
  ff {
    set_thread_count $::env(NUM_THREADS)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    suppress_message STA 1212
    foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
  }
  default {
    abort input/CHECK_CORNER "corner $corner is neither ss nor ff"
  }
}
set block [load_layout]
set spef [input_file CHECK_SPEF]
read_spef $spef
set ::clock_tree_built 1
read_sdc [input_file CHECK_SDC]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
sta::find_timing_cmd 1

say "Clock insertion delay by stage, [string toupper $corner], late arrival of each sink's active edge, ps"
say "Database $::env(CHECK_DB)"
say "Parasitics $spef"
say ""

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival of one edge at a pin, after the clock edge that causes it.
# Every cell of the trees passes its edge on unchanged, so one edge holds
# along a whole path.
proc arrival {pin edge} {
  set key "[get_full_name $pin] $edge"
  if {[info exists ::arrivals($key)]} {
    return $::arrivals($key)
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {![regexp { (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
    error "no clock in the arrival at [get_full_name $pin]"
  }
  set source [expr {$mark eq "^" ? "rise" : "fall"}]
  set value [sta::time_sta_ui [expr {[$path arrival] - [[get_clocks $clock] time $source]}]]
  set ::arrivals($key) $value
  return $value
}

proc path_pins {pin edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  return [lreverse [$path pins]]
}

proc edge_of {pin} {
  set cell [[$pin instance] liberty_cell]
  return [dict get [sinks::clock_ports $cell] [get_property $pin lib_pin_name]]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each cell on a clock path is one stage, named by its place in the tree:
# the test clock mux, the root buffer, the trunk levels, the tap's own
# register buffer or a clock gate, the balance cells, and the local tree's
# levels counted from its top. Each stage carries the wire into it.
proc stage_of {inst_name master local_level} {
  if {[regexp {^trunk_[a-z]+_clk_root$} $inst_name]} {
    return root
  }
  if {[regexp {^trunk_[a-z]+_clk_(\d)_\d+_regs$} $inst_name]} {
    return tap_buffer
  }
  if {[regexp {^trunk_[a-z]+_clk_(\d)_\d+$} $inst_name -> level]} {
    return trunk$level
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match clock_delay_* $inst_name]} {
    return balance
  }
  if {[string match clock_macro_* $inst_name]} {
    return macro_buffer
  }
  if {[string match clkbuf_* $inst_name]} {
    return local$local_level
  }
  return other
}

# Delays along the path to one sink as a dict stage -> {cell wire}, and the
# names of the path's tap, local root and balance cells. The first cell is
# the test clock mux; the port stage holds the SDC's driving cell and the
# wire to the mux.
proc breakdown {sink edge} {
  set pins [path_pins $sink $edge]
  set stages [dict create]
  set previous [arrival [lindex $pins 0] $edge]
  set local_level 0
  set balance_cells 0
  set tap -
  set root -
  set after_root 0
  foreach {in_pin out_pin} [lrange $pins 1 end-1] {
    set inst [$in_pin instance]
    set inst_name [get_full_name $inst]
    set master [get_name [$inst liberty_cell]]
    set at_in  [arrival $in_pin $edge]
    set at_out [arrival $out_pin $edge]
    if {[string match clkbuf_* $inst_name]} {
      incr local_level
    }
    set stage [expr {[dict size $stages] ? [stage_of $inst_name $master $local_level] : "mux"}]
    switch -glob $stage {
      trunk3 { set tap $inst_name }
      gate - tap_buffer { set root $inst_name }
      balance { incr balance_cells }
    }
    set cell [expr {$at_out - $at_in}]
    set wire [expr {$at_in - $previous}]
    if {$stage eq "mux"} {
      dict set stages port [list $wire 0.0]
      set wire 0.0
    }
    if {[dict exists $stages $stage]} {
      lassign [dict get $stages $stage] cell_sum wire_sum
      set cell [expr {$cell + $cell_sum}]
      set wire [expr {$wire + $wire_sum}]
    }
    dict set stages $stage [list $cell $wire]
    set previous $at_out
  }
  set last [arrival [lindex $pins end] $edge]
  dict set stages sink [list 0.0 [expr {$last - $previous}]]
  return [list $stages $tap $root $balance_cells $local_level $last]
}

set stage_order {port mux root trunk1 trunk2 trunk3 tap_buffer gate balance
                 local1 local2 local3 local4 local5 macro_buffer other sink}

proc stage_total {stages stage} {
  if {![dict exists $stages $stage]} {
    return 0.0
  }
  return [tcl::mathop::+ {*}[dict get $stages $stage]]
}

proc percentile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int(floor($fraction * ([llength $sorted] - 1) + 0.5)))}]
  return [lindex $sorted $index]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
if {[catch {sinks::measure} measurement]} {
  abort clock_arrival $measurement
}
lassign $measurement measured unclocked
if {[llength $unclocked] > 0} {
  abort sinks/unclocked "[llength $unclocked] sinks see no clock"
}

foreach clock $clocks {
  set registers($clock) {}
  set macros($clock) {}
}
dict for {name record} $measured {
  lassign $record clock time macro inst pin
  if {$clock ni $clocks} continue
  if {$macro} {
    lappend macros($clock) $name
  } else {
    lappend registers($clock) $name
  }
}
foreach clock $clocks {
  if {[llength $registers($clock)] == 0} {
    abort sinks/$clock "no register of $clock found"
  }
}

proc sink_time {name} {
  return [lindex [dict get $::measured $name] 1]
}

proc latest_of {names} {
  set latest ""
  foreach name $names {
    if {$latest eq "" || [sink_time $name] > [sink_time $latest]} {
      set latest $name
    }
  }
  return $latest
}

# ----------------------------------------------------------------------------
# Fast corner: arrivals only
# ----------------------------------------------------------------------------
# The slow session names its latest sinks; the fast one reads them back
if {$corner eq "ff"} {
  set named [dict create]
  set file [open [input_file BREAKDOWN_LATEST]]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set named {*}$line
    }
  }
  close $file
  say [format "%-9s %8s %8s %8s %8s  %-46s %8s" clock sinks min mean max "latest sink at SS" arrival]
  foreach clock $clocks {
    set times [lsort -real [lmap name $registers($clock) {sink_time $name}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set name [dict get $named $clock]
    if {![dict exists $measured $name]} {
      abort sinks/$clock "$name is no sink at FF"
    }
    say [format "%-9s %8d %8.1f %8.1f %8.1f  %-46s %8.1f" $clock [llength $times] [lindex $times 0] $mean \
      [lindex $times end] [sinks::plain $name] [sink_time $name]]
  }
  say ""
  say "Registers only; the latest sink may be a macro pin"
  close $out
  exit 0
}

# ----------------------------------------------------------------------------
# Breakdown of every sink
# ----------------------------------------------------------------------------
proc measure_all {names} {
  set result [dict create]
  foreach name $names {
    set pin [lindex [dict get $::measured $name] 4]
    dict set result $name [breakdown $pin [edge_of $pin]]
  }
  return $result
}

# The latest sink's other edge shows what its active edge alone costs
proc other_edge {name} {
  set pin [lindex [dict get $::measured $name] 4]
  set edge [expr {[edge_of $pin] eq "rise" ? "fall" : "rise"}]
  return [list $edge [breakdown $pin $edge]]
}

foreach clock $clocks {
  set derated($clock) [measure_all [concat $registers($clock) $macros($clock)]]
  set latest($clock) [latest_of [concat $registers($clock) $macros($clock)]]
  set other_derated($clock) [other_edge $latest($clock)]
}

set file [open $latest_file w]
foreach clock $clocks {
  puts $file [list $clock $latest($clock)]
}
close $file

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------
# Routed length of each layer from the database's wire, the reach from the
# driver to its farthest load and the wire delay to the latest load, rising
proc wire_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [$::block getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

proc center {box} {
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trunk_row {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set from [center [$bterm getBBox]]
    set driver_pin [get_ports [$bterm getName]]
    set driver_name [$bterm getName]
  } else {
    set from [center [$driver getBBox]]
    set driver_pin [sta_pin $driver]
    set driver_name [[$driver getInst] getName]
  }
  set reach 0.0
  set latest -1e9
  foreach iterm $loads {
    lassign [center [$iterm getBBox]] x y
    set reach [expr {max($reach, abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]))}]
    set latest [expr {max($latest, [arrival [sta_pin $iterm] rise])}]
  }
  set at_driver [arrival $driver_pin rise]
  set layers [wire_layers $net]
  set routed [expr {[dict size $layers] ? [tcl::mathop::+ {*}[dict values $layers]] : 0.0}]
  set split [join [lmap {layer length} $layers {format "%s %.1f" $layer $length}] ", "]
  return [format "  %-28s %-22s %5d %7.1f %7.1f %7.1f %7.1f %7.1f  %s" [$net getName] $driver_name [llength $loads] \
    [lindex $from 0] $at_driver $reach $routed [expr {$latest - $at_driver}] $split]
}

foreach clock $clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set nets [list $port_net]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
      expr {[regexp "^trunk_${clock}_(root|\\d_\\d+)\$" [$inst getName]] ? [$inst getName] : [continue]}}]] {
    foreach iterm [[$block findInst $inst] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set trunk_rows($clock) [lmap net $nets {trunk_row $net}]
}

# ----------------------------------------------------------------------------
# Timer's own paths
# ----------------------------------------------------------------------------
# The latest sink's clock expanded as the path it launches
foreach clock $clocks {
  sta::redirect_string_begin
  report_checks -from [lindex [dict get $measured $latest($clock)] 4] -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
  set tool_lines($clock) [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Without the late derate
# ----------------------------------------------------------------------------
# The same paths once more; the difference is the OCV part
array unset arrivals
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
sta::find_timing_cmd 1
foreach clock $clocks {
  set plain($clock) [measure_all [concat $registers($clock) $macros($clock)]]
  set other_plain($clock) [other_edge $latest($clock)]
}

# ----------------------------------------------------------------------------
# Latest sink and mean register, stage by stage
# ----------------------------------------------------------------------------
proc mean_stages {records names} {
  set sums [dict create]
  foreach name $names {
    dict for {stage pair} [lindex [dict get $records $name] 0] {
      lassign $pair cell wire
      if {![dict exists $sums $stage]} {
        dict set sums $stage {0.0 0.0 0}
      }
      lassign [dict get $sums $stage] cell_sum wire_sum count
      dict set sums $stage [list [expr {$cell_sum + $cell}] [expr {$wire_sum + $wire}] [incr count]]
    }
  }
  set means [dict create]
  set total [llength $names]
  dict for {stage sum} $sums {
    lassign $sum cell_sum wire_sum count
    dict set means $stage [list [expr {$cell_sum / $total}] [expr {$wire_sum / $total}] $count]
  }
  return $means
}

proc stage_table {title stages plain_stages total} {
  say $title
  say [format "  %-13s %8s %8s %8s %9s %8s" stage cell wire sum no_derate ocv]
  set sum_all 0.0
  set plain_all 0.0
  foreach stage $::stage_order {
    if {![dict exists $stages $stage]} continue
    lassign [dict get $stages $stage] cell wire
    set plain_sum [expr {[dict exists $plain_stages $stage] ?
      [lindex [dict get $plain_stages $stage] 0] + [lindex [dict get $plain_stages $stage] 1] : 0.0}]
    set sum [expr {$cell + $wire}]
    set sum_all [expr {$sum_all + $sum}]
    set plain_all [expr {$plain_all + $plain_sum}]
    say [format "  %-13s %8.1f %8.1f %8.1f %9.1f %8.1f" $stage $cell $wire $sum $plain_sum [expr {$sum - $plain_sum}]]
  }
  say [format "  %-13s %8s %8s %8.1f %9.1f %8.1f" total "" "" $sum_all $plain_all [expr {$sum_all - $plain_all}]]
  if {abs($sum_all - $total) > 0.5} {
    abort breakdown/sum "stages add up to $sum_all ps against an arrival of $total ps"
  }
  say ""
}

foreach clock $clocks {
  set name $latest($clock)
  lassign [dict get $derated($clock) $name] stages tap root balance_cells levels last
  set plain_stages [lindex [dict get $plain($clock) $name] 0]
  say "=== $clock"
  say ""
  stage_table [format "Latest sink %s, %s edge, tap %s, local root %s, %d balance cells, %d local levels, %.1f ps" \
    [sinks::plain $name] [edge_of [lindex [dict get $measured $name] 4]] $tap [sinks::plain $root] $balance_cells \
    $levels $last] $stages $plain_stages $last
  lassign $other_derated($clock) edge record
  stage_table [format "The same pin, %s edge, %.1f ps" $edge [lindex $record 5]] [lindex $record 0] \
    [lindex $other_plain($clock) 1 0] [lindex $record 5]

  set times [lmap name $registers($clock) {sink_time $name}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set mean_derated [mean_stages $derated($clock) $registers($clock)]
  set mean_plain [mean_stages $plain($clock) $registers($clock)]
  stage_table [format "Mean over %d registers, %.1f ps" [llength $registers($clock)] $mean] $mean_derated $mean_plain $mean
  say "  Registers with each stage:"
  foreach stage $stage_order {
    if {[dict exists $mean_derated $stage]} {
      say [format "    %-13s %6d" $stage [lindex [dict get $mean_derated $stage] 2]]
    }
  }
  say ""

  # Distribution
  set sorted [lsort -real $times]
  say [format "  Register arrivals: min %.1f, 10%% %.1f, 50%% %.1f, 90%% %.1f, max %.1f, mean %.1f" \
    [lindex $sorted 0] [percentile $sorted 0.1] [percentile $sorted 0.5] [percentile $sorted 0.9] \
    [lindex $sorted end] $mean]
  if {[llength $macros($clock)]} {
    set macro_times [lsort -real [lmap name $macros($clock) {sink_time $name}]]
    say [format "  Macro clock pins (%d): min %.1f, max %.1f" [llength $macro_times] [lindex $macro_times 0] \
      [lindex $macro_times end]]
  }
  set balance_sum 0.0
  set balanced 0
  foreach name $registers($clock) {
    set delay [stage_total [lindex [dict get $derated($clock) $name] 0] balance]
    set balance_sum [expr {$balance_sum + $delay}]
    if {$delay > 0} {
      incr balanced
    }
  }
  say [format "  Balance cells: %d of %d registers behind them, mean %.1f ps (%.1f%% of the mean arrival)" \
    $balanced [llength $registers($clock)] [expr {$balance_sum / [llength $registers($clock)]}] \
    [expr {100.0 * $balance_sum / [llength $registers($clock)] / $mean}]]
  say ""
}

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# A local tree hangs under a tap's register buffer or a clock gate
foreach clock $clocks {
  set trees [dict create]
  foreach name $registers($clock) {
    lassign [dict get $derated($clock) $name] stages tap root balance_cells levels last
    dict lappend trees [list $tap $root] [list $name $last $balance_cells $levels]
  }
  set rows {}
  dict for {key members} $trees {
    lassign $key tap root
    set times [lmap member $members {lindex $member 1}]
    set latest_member [lindex [lsort -real -decreasing -index 1 $members] 0]
    lassign $latest_member name last balance_cells levels
    set stages [lindex [dict get $derated($clock) $name] 0]
    set at_root 0.0
    foreach stage {port mux root trunk1 trunk2 trunk3 tap_buffer gate} {
      set at_root [expr {$at_root + [stage_total $stages $stage]}]
    }
    set local_delays {}
    for {set level 1} {$level <= $levels} {incr level} {
      lappend local_delays [format %.1f [stage_total $stages local$level]]
    }
    lappend rows [list $tap $root [llength $members] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times] $at_root $balance_cells [stage_total $stages balance] \
      [join $local_delays /] [expr {[stage_total $stages sink]}]]
  }
  say "=== $clock local trees by latest register"
  say [format "  %-22s %-44s %5s %7s %7s %7s %4s %7s  %s" tap root sinks mean latest at_root bal bal_ps "levels (cell+wire each), last wire"]
  foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row tap root count mean max at_root cells balance local sink
    say [format "  %-22s %-44s %5d %7.1f %7.1f %7.1f %4d %7.1f  %s, %.1f" $tap [sinks::plain $root] $count $mean \
      $max $at_root $cells $balance $local $sink]
  }
  say ""

  say "=== $clock sinks per tap"
  say [format "  %-22s %8s %8s %8s %8s" tap direct gates gated macros]
  set per_tap [dict create]
  foreach row $rows {
    lassign $row tap root count
    if {![dict exists $per_tap $tap]} {
      dict set per_tap $tap {0 0 0 0}
    }
    lassign [dict get $per_tap $tap] direct gates gated macro_count
    if {[string match *_regs $root]} {
      incr direct $count
    } else {
      incr gates
      incr gated $count
    }
    dict set per_tap $tap [list $direct $gates $gated $macro_count]
  }
  foreach name $macros($clock) {
    set tap [lindex [dict get $derated($clock) $name] 1]
    if {![dict exists $per_tap $tap]} {
      dict set per_tap $tap {0 0 0 0}
    }
    lassign [dict get $per_tap $tap] direct gates gated macro_count
    dict set per_tap $tap [list $direct $gates $gated [incr macro_count]]
  }
  foreach tap [lsort -dictionary [dict keys $per_tap]] {
    say [format "  %-22s %8d %8d %8d %8d" $tap {*}[dict get $per_tap $tap]]
  }
  say ""
}


foreach clock $clocks {
  say "=== $clock trunk nets (rising edge)"
  say [format "  %-28s %-22s %5s %7s %7s %7s %7s %7s  %s" net driver loads x_um at_ps reach_um routed_um wire_ps "routed by layer, um"]
  foreach row $trunk_rows($clock) {
    say $row
  }
  say ""
}

# ----------------------------------------------------------------------------
# Kit tables
# ----------------------------------------------------------------------------
# Delay of the kit's clock buffers and gate at this corner from the
# Liberty's own tables, 20 ps at the input, the loads across
proc liberty_text {pattern} {
  foreach lib [concat $::env(SS_LIBS) $::env(FF_LIBS)] {
    if {[string match $pattern [file tail $lib]]} {
      return [exec zcat -f $lib]
    }
  }
  abort liberty/$pattern "no Liberty file matches $pattern"
}

proc liberty_numbers {text at key} {
  set start [expr {[string first "$key (" $text $at] + [string length $key] + 2}]
  set end [string first ")" $text $start]
  return [lmap value [split [string map {\" "" \\ "" \n ""} [string range $text $start $end-1]] ,] {string trim $value}]
}

# Table of one arc as {index_1 index_2 values}, the first one of its kind
# after the cell's name
proc liberty_table {text cell kind} {
  set at [string first "cell ($cell)" $text]
  if {$at < 0} {
    abort liberty/$cell "$cell is not in the Liberty file"
  }
  set at [string first "$kind (" $text $at]
  set close [string first ");" $text [string first "values (" $text $at]]
  set values [liberty_numbers [string range $text 0 $close+1] $at values]
  return [list [liberty_numbers $text $at index_1] [liberty_numbers $text $at index_2] $values]
}

# Straight-line interpolation between, or beyond, the nearest two entries
proc bracket {index value} {
  set low 0
  while {$low < [llength $index] - 2 && $value > [lindex $index $low+1]} {
    incr low
  }
  set x0 [lindex $index $low]
  set x1 [lindex $index $low+1]
  return [list $low [expr {($value - $x0) / ($x1 - $x0)}]]
}

proc lookup {table slew load} {
  lassign $table index_1 index_2 values
  set columns [llength $index_2]
  lassign [bracket $index_1 $slew] row row_part
  lassign [bracket $index_2 $load] column column_part
  set corners {}
  foreach r [list $row [expr {$row + 1}]] {
    foreach c [list $column [expr {$column + 1}]] {
      lappend corners [lindex $values [expr {$r * $columns + $c}]]
    }
  }
  lassign $corners v00 v01 v10 v11
  set top    [expr {$v00 + ($v01 - $v00) * $column_part}]
  set bottom [expr {$v10 + ($v11 - $v10) * $column_part}]
  return [expr {$top + ($bottom - $top) * $row_part}]
}

set loads {2 5 10 20 40 80}
set input_slew 20
set tag [string toupper $corner]
say "=== Kit cells at $tag, input slew $input_slew ps, rise/fall delay (ps) by load (fF)"
say [format "  %-24s %s" cell [join [lmap load $loads {format "%13s" $load}] ""]]
set buffers [liberty_text "asap7sc7p5t_INVBUF_SLVT_${tag}_*"]
set gates   [liberty_text "asap7sc7p5t_SEQ_SLVT_${tag}_*"]
foreach cell {BUFx4_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
              BUFx24_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} {
  set text [expr {[string match ICG* $cell] ? $gates : $buffers}]
  set rise [liberty_table $text $cell cell_rise]
  set fall [liberty_table $text $cell cell_fall]
  say [format "  %-24s %s" $cell [join [lmap load $loads {format "%13s" [format "%.1f/%.1f" \
    [lookup $rise $input_slew $load] [lookup $fall $input_slew $load]]}] ""]]
}
say ""

foreach clock $clocks {
  say "=== $clock latest sink, timer's report"
  say $tool_lines($clock)
}

close $out
