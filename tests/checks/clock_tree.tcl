# ============================================================================
# clock_tree.tcl : insertion delay, port skew and clock offsets
# ============================================================================

set here [file dirname [info script]]
source $here/common.tcl
source $here/clock_sinks.tcl

load_timing ss
puts "Figures in ps, late arrival of each sink's active edge at SS"

if {[catch {sinks::measure} measurement]} {
  abort clock_arrival $measurement
}
lassign $measurement measured unclocked
set nominal [sinks::nominal $measured]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A sink that no clock reaches would drop out of every figure below
at_most sinks/unclocked [llength $unclocked] 0
foreach name [lrange $unclocked 0 9] {
  puts "  unclocked [sinks::plain $name]"
}

set clocks {core_clk dfi_clk cfg_clk}
foreach clock $clocks {
  set count($clock) 0
  set macros($clock) 0
}
set others {}
dict for {name record} $measured {
  lassign $record clock time macro
  if {$clock ni $clocks} {
    lappend others "[sinks::plain $name] on $clock"
    continue
  }
  incr count($clock)
  incr macros($clock) $macro
}
at_most sinks/other_clocks [llength $others] 0
foreach line [lrange $others 0 9] {
  puts "  $line"
}
foreach clock $clocks {
  at_least sinks/$clock/registers [expr {$count($clock) - $macros($clock)}] 1
  note sinks/$clock/macro_pins $macros($clock)
  if {[dict exists $nominal $clock]} {
    note nominal/$clock [dict get $nominal $clock]
  }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# From the clock port to the latest register or macro clock pin. The
# specification bounds core_clk and dfi_clk; cfg_clk is reported only.
set insertion_limit 350
foreach clock $clocks {
  set latest -1e9
  set latest_sink ""
  dict for {name record} $measured {
    lassign $record sink_clock time
    if {$sink_clock eq $clock && $time > $latest} {
      set latest $time
      set latest_sink $name
    }
  }
  if {$latest_sink eq ""} {
    result FAIL insertion_delay/$clock - $insertion_limit
    continue
  }
  if {$clock eq "cfg_clk"} {
    note insertion_delay/$clock $latest
  } else {
    at_most insertion_delay/$clock $latest $insertion_limit
  }
  puts "  latest [sinks::plain $latest_sink]"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Skew among each interface's port registers, and their distance from the
# clock's mean register arrival that the port budgets count from
set skew_limit 80
set mean_limit 50
# scan counts too: in func mode each chain's last flop is a register of a
# scan_out port, and signoff's port skew counts it (run route-5 ended chain
# 15 on a register clocked 80 ps early, which this check then left out)
foreach interface {link_rx link_tx dfi0 dfi1 axi scan} {
  lassign [sinks::port_registers ${interface}_* $measured] inputs outputs groups
  if {$inputs + $outputs == 0} {
    result FAIL port_registers/$interface/ports 0 1
    continue
  }
  if {[dict size $groups] == 0} {
    result FAIL port_registers/$interface/registers 0 1
    continue
  }
  dict for {clock names} $groups {
    set times [lmap name $names {lindex [dict get $measured $name] 1}]
    set early [tcl::mathfunc::min {*}$times]
    set late  [tcl::mathfunc::max {*}$times]
    set mean  [dict get $nominal $clock]
    set apart [expr {max(abs($early - $mean), abs($late - $mean))}]
    note port_registers/$interface/$clock [llength $names]
    at_most port_skew/$interface/$clock [expr {$late - $early}] $skew_limit
    at_most port_mean_distance/$interface/$clock $apart $mean_limit
  }
}

# ----------------------------------------------------------------------------
# Clock offsets
# ----------------------------------------------------------------------------
# Every sink stays within 150 ps of its clock's mean register arrival. A
# scheduled sink must also land on its offset: the macro taps hang a pin on
# the tree level nearest its target, which leaves up to half a buffer stage
# (about 15 ps at SS) plus the spread of the leaf clusters (about 15 ps).
set offset_limit 150
set offset_tolerance 30
set offsets_file [input_file OFFSETS_FILE]
if {[catch {sinks::read_offsets $offsets_file} entries]} {
  abort offsets/file $entries
}
note offsets/entries [llength $entries]

set index 0
foreach entry $entries {
  set from_target($index) {}
  set from_nominal($index) {}
  incr index
}
set unscheduled [dict create]
dict for {name record} $measured {
  lassign $record clock time macro inst
  if {![dict exists $nominal $clock]} continue
  set deviation [expr {$time - [dict get $nominal $clock]}]
  set index [sinks::schedule $inst $entries $name]
  if {$index < 0} {
    dict lappend unscheduled $clock [list [expr {abs($deviation)}] $name]
    continue
  }
  set offset [lindex $entries $index 1]
  lappend from_target($index) [expr {abs($deviation - $offset)}]
  lappend from_nominal($index) [expr {abs($deviation)}]
}

set index 0
foreach entry $entries {
  lassign $entry pattern offset
  set item offset/$pattern
  if {![llength $from_target($index)]} {
    result FAIL $item/sinks 0 1
  } else {
    note $item/sinks [llength $from_target($index)]
    at_most $item/from_target [tcl::mathfunc::max {*}$from_target($index)] $offset_tolerance
    at_most $item/from_nominal [tcl::mathfunc::max {*}$from_nominal($index)] $offset_limit
  }
  incr index
}

foreach clock $clocks {
  if {![dict exists $unscheduled $clock]} continue
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $unscheduled $clock]] 0] worst name
  at_most unscheduled/$clock/from_nominal $worst $offset_limit
  puts "  farthest [sinks::plain $name]"
}

finish clock_tree
