# ============================================================================
# clock_sinks.tcl : clock arrival at every register and macro
# ============================================================================

namespace eval sinks {

  variable clock_ports [dict create]

  # Clock pins of a Liberty cell with their active edge. A pin is a sink
  # when it launches data or checks it and passes no clock on, so clock
  # gates and buffers are no sinks. The launching edge wins over the
  # checking one, which for a latch is the closing edge.
  proc clock_ports {cell} {
    variable clock_ports
    set name [$cell name]
    if {[dict exists $clock_ports $name]} {
      return [dict get $clock_ports $name]
    }
    set launch [dict create]
    set check  [dict create]
    set passes {}
    foreach arcs [$cell timing_arc_sets] {
      set from [[$arcs from] name]
      set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
      switch -- [$arcs role] {
        "Reg Clk to Q" -
        "Latch En to Q" {
          dict set launch $from $edge
        }
        setup {
          dict set check $from $edge
        }
        combinational {
          lappend passes $from
        }
      }
    }
    set ports [dict merge $check $launch]
    foreach port $passes {
      dict unset ports $port
    }
    dict set clock_ports $name $ports
    return $ports
  }

  proc macro_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master isBlock]} {
          lappend names [$master getName]
        }
      }
    }
    return $names
  }

  proc plain {name} {
    return [string map {\\ ""} $name]
  }

  # Late arrival of the pin's active edge after the clock edge that causes
  # it, in ps, as {clock arrival}; empty when no clock reaches the pin
  proc arrival {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL"} {
      return {}
    }
    set tag [$path tag]
    if {![regexp { (\S+) ([v^]) \(clock (\S+)\)} $tag -> clock mark mode]} {
      error "clock arrival at [get_full_name $pin] has no clock in '$tag'"
    }
    if {$mode ne "prop"} {
      error "$clock reaches [get_full_name $pin] as an ideal clock"
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[get_clocks $clock] time $source]}]
    return [list $clock [sta::time_sta_ui $time]]
  }

  # Every sink as pin name -> {clock arrival macro instance pin}, and the
  # names of sinks that no clock reaches
  proc measure {} {
    set macros   [macro_masters]
    set measured [dict create]
    set unclocked {}
    set several  0
    foreach inst [get_cells -hierarchical *] {
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} continue
      set ports [clock_ports $cell]
      if {[dict size $ports] == 0} continue
      set macro [expr {[$cell name] in $macros}]
      dict for {port edge} $ports {
        set pin [$inst find_pin $port]
        if {$pin eq "NULL"} continue
        set name [get_full_name $pin]
        set found [arrival $pin $edge]
        if {![llength $found]} {
          lappend unclocked $name
          continue
        }
        if {[llength [get_property $pin clocks]] > 1} {
          incr several
        }
        lassign $found clock time
        dict set measured $name [list $clock $time $macro [get_full_name $inst] $pin]
      }
    }
    if {$several > 0} {
      puts "Note: $several sinks see more than one clock, the latest is taken"
    }
    return [list $measured $unclocked]
  }

  # Mean register arrival of each clock, macros left out
  proc nominal {measured} {
    set sums [dict create]
    dict for {name record} $measured {
      lassign $record clock time macro
      if {$macro} continue
      dict lappend sums $clock $time
    }
    set means [dict create]
    dict for {clock times} $sums {
      dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
  }

  # Registers reached from the interface's inputs, or driving its outputs,
  # through combinational logic only, as clock -> sink pin names
  proc port_registers {pattern measured} {
    set by_inst [dict create]
    dict for {name record} $measured {
      lassign $record clock time macro inst
      if {!$macro} {
        dict lappend by_inst $inst $name
      }
    }
    set found {}
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
        if {[$pin is_top_level_port]} continue
        set inst [get_full_name [$pin instance]]
        if {[dict exists $by_inst $inst]} {
          lappend found {*}[dict get $by_inst $inst]
        }
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs enabled] {
        set name [get_full_name $pin]
        if {[dict exists $measured $name] && ![lindex [dict get $measured $name] 2]} {
          lappend found $name
        }
      }
    }
    set groups [dict create]
    foreach name [lsort -unique $found] {
      dict lappend groups [lindex [dict get $measured $name] 0] $name
    }
    return [list [llength $inputs] [llength $outputs] $groups]
  }

  # Scheduled offsets as {pattern offset_ps reason}, checked for form
  proc read_offsets {path} {
    unset -nocomplain ::clock_offsets
    uplevel #0 [list source $path]
    if {![info exists ::clock_offsets]} {
      error "$path sets no clock_offsets"
    }
    foreach entry $::clock_offsets {
      lassign $entry pattern offset reason
      if {[llength $entry] != 3 || $pattern eq "" || ![string is double -strict $offset] || $reason eq ""} {
        error "$path: entry '$entry' is not {pattern offset_ps reason}"
      }
    }
    return $::clock_offsets
  }

  # Index of the first entry whose pattern matches the instance name or the
  # clock pin's name, with or without their escapes, or -1
  proc schedule {inst entries {pin ""}} {
    set candidates [list [plain $inst] $inst]
    if {$pin ne ""} {
      lappend candidates [plain $pin] $pin
    }
    set index 0
    foreach entry $entries {
      set pattern [lindex $entry 0]
      foreach candidate $candidates {
        if {[string match $pattern $candidate]} {
          return $index
        }
      }
      incr index
    }
    return -1
  }
}
