# ============================================================================
# offset_table.tcl : clock offsets and their paths at one corner
# ============================================================================

set here [file dirname [info script]]
source $here/common.tcl
source $here/clock_sinks.tcl

set corner [setting CHECK_CORNER ss]
set path_count [setting OFFSET_PATHS 2]
set data_file [setting OFFSET_DATA]
file delete $data_file

load_timing $corner

if {[catch {sinks::measure} measurement]} {
  abort clock_arrival $measurement
}
lassign $measurement measured unclocked
set nominal [sinks::nominal $measured]
at_most sinks/unclocked [llength $unclocked] 0

# Insertion delay of each clock over all of its sinks
set insertion [dict create]
dict for {name record} $measured {
  lassign $record clock time macro
  if {![dict exists $insertion $clock]} {
    dict set insertion $clock [dict create min $time earliest $name max $time latest $name \
                                 registers 0 macro_pins 0]
  }
  set entry [dict get $insertion $clock]
  if {$time < [dict get $entry min]} {
    dict set entry min $time
    dict set entry earliest $name
  }
  if {$time > [dict get $entry max]} {
    dict set entry max $time
    dict set entry latest $name
  }
  dict incr entry [expr {$macro ? "macro_pins" : "registers"}]
  dict set insertion $clock $entry
}
dict for {clock entry} $insertion {
  dict set insertion $clock earliest [sinks::plain [dict get $entry earliest]]
  dict set insertion $clock latest [sinks::plain [dict get $entry latest]]
}

set offsets_file [input_file OFFSETS_FILE]
if {[catch {sinks::read_offsets $offsets_file} entries]} {
  abort offsets/file $entries
}

# The fast corner times the paths that the slow corner picked
set selected {}
if {$corner ne "ss"} {
  source [input_file OFFSET_SELECTED]
  if {[lmap entry [dict get $offset_data entries] {dict get $entry pattern}] ne
      [lmap entry $entries {lindex $entry 0}]} {
    abort offsets/selected "[setting OFFSET_SELECTED] was made from other offsets than $offsets_file"
  }
  set selected [lmap entry [dict get $offset_data entries] {dict get $entry paths}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# A path starts at the first sink met walking back from its end, or at the
# input port it came from
proc start_of {path_end} {
  set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  foreach name $pins {
    if {[dict exists $::measured $name]} {
      return $name
    }
  }
  return [lindex $pins end]
}

proc worst_paths {side count args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -path_delay $side \
                      -group_path_count $count -endpoint_path_count 1] {
    lappend found [list [ps [$path_end slack]] [start_of $path_end] [get_full_name [$path_end pin]]]
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

proc pin_or_port {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    return $pin
  }
  return [get_ports $name]
}

# Slack of the worst path from one pin to another, or "-" if none is timed
proc pair_slack {side start end} {
  set ends [find_timing_paths -from [pin_or_port $start] -to [pin_or_port $end] \
              -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return -
  }
  return [ps [[lindex $ends 0] slack]]
}

proc worst_slack {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
  set worst -
  foreach path_end $ends {
    set slack [ps [$path_end slack]]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of the paths that cross the group's edge. A path with both
# ends in the group sees no offset, so the worst paths are searched deep
# enough to step past those.
proc worst_crossing {side members args} {
  set worst -
  foreach path_end [find_timing_paths {*}$args -path_delay $side \
                      -group_path_count 50 -endpoint_path_count 3] {
    set start [start_of $path_end]
    set end [get_full_name [$path_end pin]]
    if {[dict exists $members [file dirname $start]] && [dict exists $members [file dirname $end]]} {
      continue
    }
    set slack [ps [$path_end slack]]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------------
set matched [dict create]
dict for {name record} $measured {
  set index [sinks::schedule [lindex $record 3] $entries $name]
  if {$index >= 0} {
    dict lappend matched $index $name
  }
}

set records {}
set index 0
foreach entry $entries {
  lassign $entry pattern offset reason
  if {![dict exists $matched $index]} {
    result FAIL offset/$pattern/sinks 0 1
    lappend records {}
    incr index
    continue
  }
  set names [dict get $matched $index]
  set deviations {}
  set instances {}
  set macros 0
  foreach name $names {
    lassign [dict get $measured $name] clock time macro inst pin
    lappend deviations [expr {$time - [dict get $nominal $clock]}]
    lappend instances [$pin instance]
    incr macros $macro
  }
  set instances [lsort -unique $instances]
  note offset/$pattern/sinks [llength $names]
  note offset/$pattern/measured [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}] $offset

  # Worst over every path launched or captured at the group, and over
  # those that leave or enter it
  set members [dict create]
  foreach inst $instances {
    dict set members [get_full_name $inst] 1
  }
  set worst [dict create]
  set crossing [dict create]
  foreach {key side direction} {setup_launch max -from setup_capture max -to
                                hold_launch min -from hold_capture min -to} {
    dict set worst $key [worst_slack $side $direction $instances]
    dict set crossing $key [worst_crossing $side $members $direction $instances]
  }

  # Listed paths: the slow corner picks the worst of each kind
  if {$corner eq "ss"} {
    set pairs {}
    foreach {side direction} {max -from max -to min -from min -to} {
      foreach found [worst_paths $side $path_count $direction $instances] {
        lappend pairs [lrange $found 1 2]
      }
    }
    set pairs [lsort -unique $pairs]
  } else {
    set pairs [lmap path [lindex $selected $index] {lrange $path 0 1}]
  }
  set paths {}
  foreach pair $pairs {
    lassign $pair start end
    lappend paths [list $start $end [pair_slack max $start $end] [pair_slack min $start $end]]
  }

  lappend records [dict create pattern $pattern offset $offset reason $reason \
    sinks [llength $names] macros $macros \
    measured [list [tcl::mathfunc::min {*}$deviations] \
                   [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}] \
                   [tcl::mathfunc::max {*}$deviations]] \
    examples [lmap name [lrange [lsort $names] 0 2] {sinks::plain $name}] \
    worst $worst crossing $crossing paths $paths]
  incr index
}

# ----------------------------------------------------------------------------
# Corner data
# ----------------------------------------------------------------------------
if {$failures == 0} {
  set data [dict create corner $corner db [setting CHECK_DB] \
    parasitics [setting CHECK_PARASITICS spef] spef [setting CHECK_SPEF -] \
    offsets_file $offsets_file nominal $nominal insertion $insertion entries $records]
  set file [open $data_file w]
  puts $file "# Generated by tests/checks/offset_table.tcl at $corner"
  puts $file [list set offset_data $data]
  close $file
  puts "Wrote $data_file"
}

finish offset_table
