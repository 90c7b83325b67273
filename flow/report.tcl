# ============================================================================
# report.tcl : timing, area and congestion reports of a stage
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
estimate_parasitics -placement

set stage   $::env(REPORT_STAGE)
set dir     $::env(REPORT_DIR)
set summary [dict create stage $stage]

# Worst and total negative slack of one path group, from its endpoints
proc group_slack {group side} {
  set scratch $::env(REPORT_DIR)/endpoints.tmp
  report_checks -path_delay $side -path_group [list $group] -group_path_count 1000000 \
    -endpoint_path_count 1 -format end > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  file delete $scratch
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

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------
set file [open $dir/${stage}_timing.rpt w]
puts $file "Setup and hold by path group at SS with derates and uncertainty (ps)\n"
puts $file [format "%-12s %10s %12s %8s %10s %12s %8s" \
  group setup_wns setup_tns failing hold_wns hold_tns failing]
set setup_wns 1e9
set setup_tns 0.0
set hold_wns  1e9
set groups [lsort [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay}}]]
foreach group $groups {
  lassign [group_slack $group max] wns tns count
  lassign [group_slack $group min] hwns htns hcount
  if {$wns eq ""} continue
  if {$hwns eq ""} {
    lassign {- 0.0 0} hwns htns hcount
  } else {
    set hold_wns [expr {min($hold_wns, $hwns)}]
  }
  puts $file [format "%-12s %10.1f %12.1f %8d %10s %12.1f %8d" \
    [string map {" " _} $group] $wns $tns $count $hwns $htns $hcount]
  set setup_wns [expr {min($setup_wns, $wns)}]
  set setup_tns [expr {$setup_tns + $tns}]
  dict set summary wns_[string map {" " _} $group] $wns
  dict set summary tns_[string map {" " _} $group] $tns
}
close $file
dict set summary setup_wns $setup_wns
dict set summary setup_tns $setup_tns
dict set summary hold_wns  $hold_wns

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1 > $dir/${stage}_paths.rpt
report_worst_slack -min -digits 1 >> $dir/${stage}_paths.rpt
report_tns -digits 1 >> $dir/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $dir/${stage}_paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end \
  > $dir/${stage}_endpoints.rpt
foreach group $groups {
  report_checks -path_delay max -path_group [list $group] -group_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $dir/${stage}_worst_by_group.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells      0
set cell_area  0.0
set macro_area 0.0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
dict set summary cells           $cells
dict set summary slvt_pct        [format %.1f [expr {100.0 * $slvt / $cells}]]
dict set summary cell_area_um2   [format %.0f $cell_area]
dict set summary macro_area_um2  [format %.0f $macro_area]
dict set summary core_area_um2   [format %.0f $core_area]
dict set summary utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A global route that is not kept, for its overflow
file delete $dir/${stage}_congestion.rpt
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $dir/${stage}_congestion.rpt -verbose

# The router writes the file only when some edge overflows
set markers 0
if {[file exists $dir/${stage}_congestion.rpt]} {
  set file [open $dir/${stage}_congestion.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $file
}
dict set summary congestion_markers $markers

set out [open $dir/${stage}_summary.txt w]
dict for {key value} $summary {
  puts $out "$key $value"
}
close $out
puts "Summary: $summary"
