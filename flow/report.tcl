# ============================================================================
# report.tcl : timing, area and summary reports of a stage
# ============================================================================

# Worst and total negative slack of one path group, from its endpoints
proc group_slack {group side} {
  with_output_to_variable text {
    report_checks -path_delay $side -path_group $group -group_path_count 1000000 \
      -endpoint_path_count 1 -format end
  }
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

proc report_stage {stage} {
  set dir  $::env(REPORT_DIR)
  set file [open $dir/${stage}_timing.rpt w]
  set summary [dict create stage $stage]

  puts $file "Setup and hold by path group at SS with derates and uncertainty (ps)\n"
  puts $file [format "%-12s %10s %12s %8s %10s %10s" group setup_wns setup_tns failing hold_wns hold_tns]
  set setup_wns 1e9
  set setup_tns 0.0
  set hold_wns  1e9
  foreach group [lsort [sta::path_group_names]] {
    lassign [group_slack $group max] wns tns count
    lassign [group_slack $group min] hwns htns hcount
    if {$wns eq ""} continue
    puts $file [format "%-12s %10.1f %12.1f %8d %10s %10s" $group $wns $tns $count $hwns $htns]
    set setup_wns [expr {min($setup_wns, $wns)}]
    set setup_tns [expr {$setup_tns + $tns}]
    if {$hwns ne ""} {
      set hold_wns [expr {min($hold_wns, $hwns)}]
    }
    dict set summary wns_$group $wns
    dict set summary tns_$group $tns
  }
  dict set summary setup_wns $setup_wns
  dict set summary setup_tns $setup_tns
  dict set summary hold_wns  $hold_wns
  close $file

  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $dir/${stage}_paths.rpt
  foreach group [lsort [sta::path_group_names]] {
    report_checks -path_delay max -path_group $group -group_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $dir/${stage}_worst_by_group.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt

  # Area and utilization over the core, taps included
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  dict set summary cells $cells
  dict set summary cell_area_um2 [format %.0f $cell_area]
  dict set summary macro_area_um2 [format %.0f $macro_area]
  dict set summary core_area_um2 [format %.0f $core_area]
  dict set summary utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  set out [open $dir/${stage}_summary.txt w]
  dict for {key value} $summary {
    puts $out "$key $value"
  }
  close $out
  puts "[string totitle $stage] summary: $summary"
}
