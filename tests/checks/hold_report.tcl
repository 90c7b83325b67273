# ============================================================================
# hold_report.tcl : hold buffers by stage and by path
# ============================================================================

fconfigure stdout -buffering line
set here [file dirname [info script]]
source $here/common.tcl
source $here/clock_sinks.tcl

set run [setting RUN local]
set report_file [setting HOLD_REPORT]
set patterns [setting HOLD_PATTERNS {hold[0-9]* eco_hold*}]
file delete $report_file

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_hold {name} {
  foreach pattern $::patterns {
    if {[string match $pattern [plain $name]]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Stage of each hold buffer
# ----------------------------------------------------------------------------
# A buffer belongs to the first stage database that holds its name. The
# stage logs give what each hold repair reported.
set stage_labels {cts "tree stage" hold "hold stage" grt "global route" route "detailed route" eco "ECO stage"}
set stage_of [dict create]
set stage_new [dict create]
set stage_inserted [dict create]
set log_dir [setting HOLD_LOGS]
foreach {stage label} $stage_labels {
  set path [input_file HOLD_DB_[string toupper $stage]]
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set count 0
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[is_hold $name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
      incr count
    }
  }
  odb::dbDatabase_destroy $database
  dict set stage_new $stage $count

  set inserted 0
  set log_file [file join $log_dir $stage.log]
  if {![file readable $log_file]} {
    abort input/HOLD_LOGS "no log $log_file"
  }
  set channel [open $log_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> number]} {
      incr inserted $number
    }
  }
  close $channel
  dict set stage_inserted $stage $inserted
}

# ----------------------------------------------------------------------------
# Clock of every register
# ----------------------------------------------------------------------------
load_timing ss
set block [ord::get_db_block]

if {[catch {sinks::measure} measurement]} {
  abort clock_arrival $measurement
}
set clock_of [dict create]
dict for {name record} [lindex $measurement 0] {
  lassign $record clock time macro inst
  dict set clock_of [plain $inst] $clock
}

# ----------------------------------------------------------------------------
# Path of each hold buffer
# ----------------------------------------------------------------------------
# Walk forward through buffers to the loads and back through buffers to the
# driver. An end is {kind name pin}, kind inst or port.
proc loads_of {inst depth} {
  set found {}
  set net [[signal_iterm $inst OUTPUT] getNet]
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      lappend found {*}[loads_of $load [expr {$depth + 1}]]
    } else {
      lappend found [list inst [plain [$load getName]] [[$iterm getMTerm] getName] $load]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [plain [$bterm getName]] - NULL]
  }
  return $found
}

proc driver_of {inst depth} {
  set net [[signal_iterm $inst INPUT] getNet]
  if {$net eq "NULL" || $depth > 64} {
    return {none - - NULL}
  }
  foreach bterm [$net getBTerms] {
    return [list port [plain [$bterm getName]] - NULL]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    if {[is_buffer $driver]} {
      return [driver_of $driver [expr {$depth + 1}]]
    }
    return [list inst [plain [$driver getName]] [[$iterm getMTerm] getName] $driver]
  }
  return {none - - NULL}
}

proc is_macro {end} {
  set inst [lindex $end 3]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc clock_at {end} {
  lassign $end kind name
  if {$kind eq "inst" && [dict exists $::clock_of $name]} {
    return [dict get $::clock_of $name]
  }
  return -
}

# The class comes from the timing ends that the buffer sits between: the
# registers, macro pins and ports in its fanin and fanout cones. A buffer
# with no such end on one side is classed by the driver and loads found by
# walking through buffers.
proc timing_ends {inst} {
  set input [signal_iterm $inst INPUT]
  set output [signal_iterm $inst OUTPUT]
  if {$input eq "NULL" || $output eq "NULL"} {
    return {}
  }
  set in_pin [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
  set out_pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
  if {$in_pin eq "NULL" || $out_pin eq "NULL"} {
    return {}
  }
  set sources {}
  foreach pin [get_fanin -to $in_pin -startpoints_only -trace_arcs timing] {
    lappend sources [end_of [get_full_name $pin]]
  }
  set loads {}
  foreach pin [get_fanout -from $out_pin -endpoints_only -trace_arcs timing] {
    lappend loads [end_of [get_full_name $pin]]
  }
  if {![llength $sources] || ![llength $loads]} {
    return {}
  }
  return [list $sources $loads]
}

# A pin or port name as {kind name pin instance}
proc end_of {full_name} {
  set name [plain $full_name]
  if {[string first / $name] < 0} {
    return [list port $name - NULL]
  }
  set inst_name [file dirname $name]
  return [list inst $inst_name [file tail $name] [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]]
}

set classes {scan "scan steps" macro "macro pins" cfg "core_clk and cfg_clk (2:1)"
             dfi "DFI ports" ports "link and AXI ports" other "other paths"}
proc classify {sources loads} {
  set ends [concat $sources $loads]
  foreach end $loads {
    lassign $end kind name pin
    if {($kind eq "inst" && ($pin eq "SI" || [string match scan_lockup_* $name]))
        || ($kind eq "port" && [string match scan_out* $name])} {
      return scan
    }
  }
  foreach end $sources {
    if {[lindex $end 0] eq "port" && [string match scan_in* [lindex $end 1]]} {
      return scan
    }
  }
  foreach end $ends {
    if {[is_macro $end]} {
      return macro
    }
  }
  set from [lsort -unique [lmap end $sources {clock_at $end}]]
  set to [lsort -unique [lmap end $loads {clock_at $end}]]
  if {("core_clk" in $from && "cfg_clk" in $to) || ("cfg_clk" in $from && "core_clk" in $to)} {
    return cfg
  }
  foreach end $ends {
    lassign $end kind name
    if {$kind eq "port" && [string match dfi* $name]} {
      return dfi
    }
  }
  foreach end $ends {
    if {[lindex $end 0] eq "port"} {
      return ports
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Count and area
# ----------------------------------------------------------------------------
set cell_area 0.0
set hold_area 0.0
set count 0
set timed 0
set not_buffers 0
set unstaged 0
foreach {stage label} $stage_labels {
  set by_stage($stage) {0 0.0}
}
foreach {class label} $classes {
  set by_class($class) {0 0.0}
}
set other_units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![is_hold $name]} continue
  if {![is_buffer $inst]} {
    incr not_buffers
    continue
  }
  incr count
  set hold_area [expr {$hold_area + $area}]
  if {$count % 1000 == 0} {
    puts "hold_report: $count buffers classed"
  }

  if {[dict exists $stage_of $name]} {
    set stage [dict get $stage_of $name]
    lassign $by_stage($stage) number sum
    set by_stage($stage) [list [incr number] [expr {$sum + $area}]]
  } else {
    incr unstaged
  }

  set ends [timing_ends $inst]
  if {[llength $ends]} {
    incr timed
  } else {
    set ends [list [list [driver_of $inst 0]] [loads_of $inst 0]]
  }
  lassign $ends sources loads
  set class [classify $sources $loads]
  lassign $by_class($class) number sum
  set by_class($class) [list [incr number] [expr {$sum + $area}]]
  if {$class eq "other"} {
    foreach end $loads {
      dict incr other_units [lindex [split [lindex $end 1] .] 0]
    }
  }
}

if {$count == 0} {
  abort hold_buffers "no hold buffer matches $patterns"
}
at_most hold_pattern_non_buffers $not_buffers 0
at_most hold_buffers_without_stage $unstaged 0
note hold_buffers $count
note hold_buffers_between_timing_ends $timed
note hold_area_um2 $hold_area
note cell_area_um2 $cell_area
foreach {stage label} $stage_labels {
  note stage/$stage/inserted_by_log [dict get $stage_inserted $stage]
  note stage/$stage/first_in_database [dict get $stage_new $stage]
  note stage/$stage/in_final [lindex $by_stage($stage) 0]
}
foreach {class label} $classes {
  note class/$class [lindex $by_class($class) 0]
}
set limit 10.0
set percent [expr {100.0 * $hold_area / $cell_area}]
at_most hold_area_percent $percent $limit

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list RULE] $rows] {
    if {$row eq "RULE"} {
      lappend lines $rule
      continue
    }
    set cells {}
    set column 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $column] $cell]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 79} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

proc share {area} {
  return [format %.2f [expr {100.0 * $area / $::cell_area}]]
}

set out {}
lappend out [paragraph "The hold buffers of run $run take [format %.1f $hold_area] um2, [share $hold_area]%\
  of the [format %.1f $cell_area] um2 of standard cells (limit 10%). There are $count\
  of them, every one named by its repair ($patterns)."] ""

lappend out [paragraph "The following table gives them by the stage that inserted them. The log\
  column is the count that the stage's hold repair reported (RSZ-0032). The\
  database columns count the buffers whose names first appear in that stage's\
  database and those of them left in the final database."] ""
set rows {}
foreach {stage label} $stage_labels {
  lassign $by_stage($stage) number area
  lappend rows [list $label [dict get $stage_inserted $stage] [dict get $stage_new $stage] \
    $number [format %.1f $area] [share $area]]
}
lappend rows [list total "" "" $count [format %.1f $hold_area] [share $hold_area]]
lappend out [table {Stage "Log" "New in database" "In final" "Area um2" "% of cells"} $rows] ""

lappend out [paragraph "The following table gives them by the paths they sit on, found from\
  the timing start points in each buffer's fanin and the end points in its\
  fanout (registers, macro pins and ports). A buffer takes the first class that\
  fits, in the order of the table, so a buffer on a scan step that also crosses\
  from core_clk to cfg_clk counts as a scan step."] ""
if {$timed < $count} {
  lappend out [paragraph "[expr {$count - $timed}] buffers with no start or no end\
    point were classed by the driver and loads found by walking through\
    buffers."] ""
}
set rows {}
foreach {class label} $classes {
  lassign $by_class($class) number area
  lappend rows [list $label $number [format %.1f $area] [share $area]]
}
lappend out [table {Path Buffers "Area um2" "% of cells"} $rows] ""

set units [lsort -stride 2 -index 1 -integer -decreasing $other_units]
if {[llength $units]} {
  set listed {}
  foreach {unit number} [lrange $units 0 15] {
    lappend listed "$unit ($number)"
  }
  lappend out [paragraph "The end points of the other paths, counted once for each buffer,\
    lie in [join $listed {, }]."] ""
}

# A failed check leaves no table behind for the datasheet to take
if {$failures == 0} {
  set file [open $report_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Wrote $report_file"
}

finish hold_report
