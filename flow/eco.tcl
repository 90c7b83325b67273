# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing of the routed block
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the routed database is
# extracted in a session of its own before this one
set spef $::env(ECO_SPEF)
read_spef -corner ss $spef
read_spef -corner ff $spef

# Worst slack over both corners, in ps
set before [dict create]
foreach side {max min} {
  dict set before $side [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
puts "ECO before: setup [format %.1f [dict get $before max]] ps, hold [format %.1f [dict get $before min]] ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set failing 0
dict for {side slack} $before {
  if {$slack < $::env(ECO_SLACK_PS)} {
    incr failing
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that don't move keep their wires. Every cell that is added, resized
# or moved has the wires of its nets destroyed, so the router redoes them.
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# The router can stop with DRT-1231 on a pin that lost its access point to
# the new cells, on a net that the round did not touch (run route-3: three
# register D and SI pins). The wires of those pins' nets are destroyed and
# the route runs again, for at most three more rounds. The pins are read
# from the error and from this stage's log, where every worker's message
# stands.
proc eco_route {block route_args} {
  set log [file join [file dirname $::env(REPORT_DIR)] logs eco.log]
  for {set round 0} {1} {incr round} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    set text $message
    if {[file readable $log]} {
      set file [open $log]
      append text "\n" [read $file]
      close $file
    }
    set pins [lmap {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $text] {set pin}]
    set pins [lsort -unique $pins]
    if {![string match "*DRT-1231*" $message] && ![string match "*access point*" $message]} {
      error $message
    }
    if {$round >= 3 || [llength $pins] == 0} {
      error "detailed route still stops on pins without access points after $round rounds: $message"
    }
    set destroyed 0
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "DRT-1231 names $pin, which the database does not hold"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "ECO: DRT-1231 on [llength $pins] pins, $destroyed wires destroyed, route round [expr {$round + 2}]"
  }
}

if {$failing > 0} {
  remove_fillers
  set cells [snapshot $block]
  set eco_count [llength [$block getInsts]]

  global_route -start_incremental
  # Scan nets are repaired as free nets, as at global route
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -skip_pin_swap -max_passes 4
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement -max_displacement {60 30}

  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - $eco_count}] cells added, [dict size $dirty] nets to reroute"
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt

  set route_args [list \
    -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1]
  eco_route $block $route_args
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas
    eco_route $block $route_args
  }
  check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt

  # Fill again after routing, as in the route stage
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
  }
} else {
  puts "ECO: no slack under $::env(ECO_SLACK_PS) ps, database unchanged"
}

write_db $::env(STAGE_OUT)
