# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================
# Three uses:
#   run on its own          stitch the placed database, repair, check, write
#   SCAN_CHECK_ONLY=1       trace and check a stitched database, write nothing
#   SCAN_REORDER=1          sourced by the clock-tree stage on its open
#                           database: reorder each chain by clock leaf, then
#                           trace, check and report as above

set reordering [expr {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)}]
if {!$reordering} {
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $::env(STAGE_IN)
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  set_dont_use $::env(PNR_DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set no_end [concat $::env(SCAN_NO_END)]

# With SCAN_CHECK_ONLY=1 a database stitched before (and perhaps repaired
# since) is only traced, checked and reported, and nothing is written
set stitching [expr {!([info exists ::env(SCAN_CHECK_ONLY)] && $::env(SCAN_CHECK_ONLY)) && !$reordering}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Middle of an instance or a port
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers pass a signal on unchanged and inverters flip it
proc repeater {master} {
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^(CK)?INV} $master]} { return inverter }
  return ""
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A flop's clock is traced back through buffers, inverters and clock gates
# to the first other cell, which must be a test clock mux. The root is named
# by its output net, and the count of inverters on the way is kept.
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set result [list "undriven [$net getName]" 0]
  } else {
    set inst   [$driver getInst]
    set master [master_of $inst]
    set kind   [repeater $master]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {$kind ne ""} {
      set input [signal_pin $inst 0]
    } else {
      set input NULL
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set result [list [$net getName] 0]
    } else {
      lassign [clock_root [$input getNet]] root inverted
      set result [list $root [expr {$inverted + ($kind eq "inverter")}]]
    }
  }
  set ::root_of($net) $result
  return $result
}

# The driving port of a net, looking back through buffers
proc source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[repeater [master_of $inst]] ne "buffer"} { return "" }
    set net [[signal_pin $inst 0] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# ----------------------------------------------------------------------------
# Scan flops and their clock groups
# ----------------------------------------------------------------------------
set flops    {}
set negative 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [master_of $inst] -> edge]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  lassign [clock_root $clock] root inverted
  # Effective edge at the root: a falling-edge flop or an odd count of
  # inverters makes a flop capture on the falling edge of scan_clk
  set falling [expr {(($edge eq "L") + $inverted) % 2}]
  incr negative $falling
  set edge_of($inst) $edge
  set root_of_flop($inst) $root
  set falling_of($inst) $falling
  lappend group([list $falling $root]) $inst
  lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  error "only $flop_count scan flops for $chains chains"
}
puts "Scan stitch: $flop_count scan flops, $negative on the falling edge of scan_clk"

# Every root must be a mux with scan_clk at most two gates behind it, not
# counting buffers
proc reaches_port {net port gates} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  if {[repeater [master_of [$driver getInst]]] ne "buffer"} {
    incr gates -1
  }
  if {$gates < 0} { return 0 }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] $port $gates]} {
      return 1
    }
  }
  return 0
}

foreach key [lsort [array names group]] {
  set root [lindex $key 1]
  set net  [$block findNet $root]
  puts [format "  clock root %-24s %s edge  %6d flops" $root \
    [expr {[lindex $key 0] ? "falling" : "rising "}] [llength $group($key)]]
  if {$net eq "NULL" || ![reaches_port $net scan_clk 2]} {
    error "clock root $root of [llength $group($key)] flops is no test clock mux on scan_clk"
  }
}

# ----------------------------------------------------------------------------
# Bands by clock group
# ----------------------------------------------------------------------------
# The scan ports sit on the west edge, so every chain is a U that starts and
# ends there. It runs east through the lower half of a horizontal band of one
# clock group and back west through the upper half. The scan_in budget is
# taken on core_clk, the main tree, and a chain that begins in another tree
# gets only the crossing's bound, less the shift hold cells at the port (run
# route-13 missed setup on scan_in[13], whose chain began in dfi_clk's tree).
# So each band of another tree is entered from a short run of main-tree flops
# beside its head, behind a lockup, and the main tree's other flops make
# bands of their own.
proc lowest_first {insts} {
  set keyed [lmap inst $insts {list [lindex [center $inst] 1] $inst}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# West to east in columns one flop wide, up one column and down the next
proc serpentine {insts} {
  set west [tcl::mathfunc::min {*}[lmap inst $insts {lindex [center $inst] 0}]]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {int(($x - $west) / $::column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Greedy nearest-neighbour walk through insts from a point
proc nearest_walk {insts x y} {
  set walk {}
  set left $insts
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set i 0
    foreach inst $left {
      lassign [center $inst] ix iy
      set d [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $i
      }
      incr i
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend walk $inst
    lassign [center $inst] x y
  }
  return $walk
}

# A band walked as a U, with the given runs at its turn
proc u_walk {band turn} {
  set band  [lowest_first $band]
  set half  [expr {[llength $band] / 2}]
  set order [serpentine [lrange $band 0 $half-1]]
  foreach run $turn {
    lappend order {*}[nearest_walk $run {*}[center [lindex $order end]]]
  }
  return [concat $order [lreverse [serpentine [lrange $band $half end]]]]
}

proc cut {items sizes} {
  set pieces {}
  set start  0
  foreach size $sizes {
    lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}

if {$stitching} {
  set core         [$block getCoreArea]
  set column_width [tcl::mathfunc::max {*}[lmap inst $flops {[$inst getMaster] getWidth}]]
  set base         [expr {$flop_count / $chains}]
  set extra        [expr {$flop_count % $chains}]
  set sizes        {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra)}]
  }

  # Main tree: the largest group
  set main ""
  foreach key [lsort [array names group]] {
    if {$main eq "" || [llength $group($key)] > [llength $group($main)]} {
      set main $key
    }
  }

  # A small group that lies wholly in the east half (cfg_clk's registers
  # beside the AXI pins) would leave a chain end far from its port, so it
  # goes into the turn of a main-tree chain instead
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set far    {}
  set others {}
  foreach key [lsort [array names group]] {
    if {$key eq $main} continue
    set west [tcl::mathfunc::min {*}[lmap inst $group($key) {lindex [center $inst] 0}]]
    if {$west > $middle && [llength $group($key)] < $base / 2} {
      lappend far $key
    } else {
      lappend others $key
    }
  }

  # Bands of the other trees, each behind its run of main-tree flops. A
  # falling-edge band goes ahead of a rising-edge run.
  set pool  $group($main)
  set built {}
  foreach key $others {
    set count  [llength $group($key)]
    set pieces [expr {$count / $base + 1}]
    set shares {}
    for {set i 0} {$i < $pieces} {incr i} {
      lappend shares [expr {$count / $pieces + ($i < $count % $pieces)}]
    }
    foreach band [cut [lowest_first $group($key)] $shares] {
      if {[llength $built] == $chains - 1} {
        error "the [lindex $key 1] flops need more chains than there are"
      }
      set walk  [u_walk $band {}]

      # Main-tree run from the flops nearest to the band's head
      set lead  [expr {[lindex $sizes [llength $built]] - [llength $band]}]
      lassign [center [lindex $walk 0]] x y
      set keyed [lmap inst $pool {list [expr {abs([lindex [center $inst] 0] - $x) + abs([lindex [center $inst] 1] - $y)}] $inst}]
      set pool  [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
      set run   [nearest_walk [lrange $pool 0 $lead-1] [$core xMin] $y]
      set pool  [lrange $pool $lead end]
      if {[lindex $key 0] > [lindex $main 0]} {
        lappend built [concat $walk [lreverse $run]]
      } else {
        lappend built [concat $run $walk]
      }
    }
  }

  # The host of a far group is the main-tree chain whose turn lies nearest.
  # It gives up as many flops of its own to the others.
  set pool  [lowest_first $pool]
  set rest  [lrange $sizes [llength $built] end]
  foreach key $far {
    if {[lindex $key 0] != [lindex $main 0]} {
      error "the [lindex $key 1] flops cannot sit between main-tree flops of the other edge"
    }
    set x     [expr {[tcl::mathop::+ {*}[lmap inst $group($key) {lindex [center $inst] 0}]] / [llength $group($key)]}]
    set y     [expr {[tcl::mathop::+ {*}[lmap inst $group($key) {lindex [center $inst] 1}]] / [llength $group($key)]}]
    set host  0
    set score inf
    set index 0
    foreach band [cut $pool $rest] {
      set walk [u_walk $band {}]
      set half [expr {[llength $walk] / 2}]
      lassign [center [lindex $walk $half-1]] ex ey
      lassign [center [lindex $walk $half]] wx wy
      set d [expr {abs($ex - $x) + abs($ey - $y) + abs($wx - $x) + abs($wy - $y)}]
      if {$d < $score} {
        set score $d
        set host  $index
      }
      incr index
    }
    lset rest $host [expr {[lindex $rest $host] - [llength $group($key)]}]
    lappend hosted($host) $group($key)
  }
  set index 0
  foreach band [cut $pool $rest] {
    lappend built [u_walk $band [expr {[info exists hosted($index)] ? $hosted($index) : {}}]]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Chains and their ports
# ----------------------------------------------------------------------------
if {$stitching} {
  # Chains go to the port pairs in order of height, by the mean height of
  # their two ends and of their two pins
  set heights {}
  foreach members $built {
    lappend heights [list [expr {[lindex [center [lindex $members 0]] 1] + [lindex [center [lindex $members end]] 1]}] $members]
  }
  set pairs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set height 0
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "no port $name"
      }
      incr height [lindex [center $port] 1]
    }
    lappend pairs [list $height $chain]
  }
  foreach pair [lsort -integer -index 0 $pairs] entry [lsort -integer -index 0 $heights] {
    set plan([lindex $pair 1]) [lindex $entry 1]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members $plan($chain)
    set size    [llength $members]

    # A synchronizer's first stage never drives scan_out, so the nearest
    # allowed flop of the same group moves to the end instead
    set last [lindex $members end]
    if {[matches [$last getName] $no_end]} {
      set found -1
      for {set i [expr {$size - 2}]} {$i >= 0} {incr i -1} {
        set inst [lindex $members $i]
        if {![matches [$inst getName] $no_end] && $root_of_flop($inst) eq $root_of_flop($last) \
              && $falling_of($inst) == $falling_of($last)} {
          set found $i
          break
        }
      }
      if {$found < 0} {
        error "chain $chain has no flop to end on other than synchronizer first stages"
      }
      set moved [lindex $members $found]
      set members [concat [lreplace $members $found $found] [list $moved]]
      puts "Chain $chain ended on [$last getName]: [$moved getName] moved to its end"
    }
    set plan($chain) $members
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc place_near {inst x y} {
  set master [$inst getMaster]
  set core   $::core
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# The tie and buffers that held scan_out low go once nothing is left on them
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [$net getFirstOutput]
    set input  NULL
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set master [master_of $inst]
      if {[repeater $master] eq "buffer"} {
        set input [[signal_pin $inst 0] getNet]
      } elseif {![string match TIE* $master]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

if {$stitching} {
  set lockup_at [dict create 0 [$db findMaster $::env(SCAN_LOCKUP_RISING)] 1 [$db findMaster $::env(SCAN_LOCKUP_FALLING)]]
  set buffer    [$db findMaster $::env(SCAN_PORT_BUFFER)]
  foreach master [concat [dict values $lockup_at] [list $buffer]] {
    if {$master eq "NULL"} {
      error "lockup latch or port buffer master missing"
    }
  }

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }

  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # scan_in, buffered at its pin like the other inputs
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [repeater [master_of [[lindex $loads 0] getInst]]] eq "buffer"} {
      set net [[signal_pin [[lindex $loads 0] getInst] 1] getNet]
    } elseif {[llength $loads] == 0} {
      set inst [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
      place_near $inst {*}[center $port]
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$inst findITerm Y] connect $net
    } else {
      error "scan_in\[$chain\] already has loads"
    }

    set elements {}
    set previous NULL
    foreach inst $plan($chain) {
      # A falling-to-rising step has half a period of margin, and the
      # opposite step would let one bit through two flops in a cycle
      if {$previous ne "NULL" && !$falling_of($previous) && $falling_of($inst)} {
        error "chain $chain passes from a rising to a falling edge at [$inst getName]"
      }

      # Lockup latch between trees, clocked by the launching flop and closed
      # in the phase after its edge, so it holds the bit over the capture edge
      if {$previous ne "NULL" && $falling_of($previous) == $falling_of($inst) \
            && $root_of_flop($previous) ne $root_of_flop($inst)} {
        set latch [odb::dbInst_create $block [dict get $lockup_at [expr {$edge_of($previous) eq "L"}]] \
          "scan_lockup_${chain}_$lockups"]
        lassign [center $previous] ax ay
        lassign [center $inst] bx by
        place_near $latch [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        lappend elements [$latch getName]
        incr lockups
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN "scan_${chain}_[llength $elements]_qn"]
      lappend elements [$inst getName]
      set previous $inst
    }
    set planned($chain) $elements

    # scan_out, through its port buffer when placement gave it one
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set port_net [$port getNet]
    set driver   [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
    if {$driver ne "NULL" && [repeater [master_of [$driver getInst]]] eq "buffer"} {
      set input [signal_pin [$driver getInst] 0]
    } else {
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $port connect $port_net
      }
      if {$driver ne "NULL"} {
        $driver disconnect
        set old [odb::dbNet_create $block "scan_out_tie_$chain"]
        $driver connect $old
        drop_dangling $old
      }
      set inst [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
      place_near $inst {*}[center $port]
      [$inst findITerm Y] connect $port_net
      set input [$inst findITerm A]
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
    drop_dangling $old
  }
  puts "Scan stitch: $chains chains, $lockups lockup latches"
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
# The pin bands are hard while cells move, as in placement
if {$stitching} {
  set band  [expr {round($::env(PIN_BAND) * $dbu)}]
  set bands {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([$box getDX] - $band) <= 1} {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
    }
  }
  set hard [lmap box $bands {odb::dbBlockage_create $block {*}$box}]

  # The scan nets switch only in shift, which case analysis on the test pins
  # would hide from repair_design
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {scan_mode scan_en}]

  set reach {100 60}
  detailed_placement -max_displacement $reach

  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach box $bands {
    [odb::dbBlockage_create $block {*}$box] setSoft
  }
  check_placement -verbose

  global_connect
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not on VDD or VSS"
  }
}

# ----------------------------------------------------------------------------
# Trace the chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in pin through the database, across
# any buffer or inverter that repair added, to exactly one scan input (a
# flop's SI, a lockup's D or scan_out) per element. The rules are checked on
# what the trace finds, not on the plan.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [master_of $inst]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
        lappend found [list lockup $inst $inverted]
      } elseif {[set kind [repeater $master]] ne ""} {
        set output [[signal_pin $inst 1] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Reorder by clock leaf
# ----------------------------------------------------------------------------
# Once the trees are built, a step between flops on two leaf nets of the tree
# carries the skew between those leaves. In run route-3, stitched by location
# alone, 9,630 of the 13,925 steps joined two leaves, and hold repair at the
# fast corner put buffers on 6,400 of them (6,400 of its 7,538 buffers); no
# step within one leaf needed a buffer. Each run of flops of one clock root
# and edge keeps its members, its first and its last flop. The flops between
# are visited leaf by leaf, each leaf's flops nearest first, the leaves in
# the order in which the run first reaches them and the last flop's leaf at
# the end. Taking the nearest leaf next instead left a step of about 350 um
# back to the last flop in each U-shaped chain.
proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Flops of one run: first and last stay, the rest go leaf by leaf
proc leaf_order {run} {
  if {[llength $run] < 4} {
    return $run
  }
  set first [lindex $run 0]
  set last  [lindex $run end]
  set groups [dict create]
  foreach inst [lrange $run 1 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }
  set final_leaf [leaf_of $last]
  if {[dict exists $groups $final_leaf] && [dict size $groups] > 1} {
    set members [dict get $groups $final_leaf]
    dict unset groups $final_leaf
    dict set groups $final_leaf $members
  }
  lassign [center $first] x y
  set order [list $first]
  dict for {leaf members} $groups {
    set walk [nearest_walk $members $x $y]
    lappend order {*}$walk
    lassign [center [lindex $walk end]] x y
  }
  lappend order $last
  return $order
}

proc leaf_changes {insts} {
  set changes 0
  for {set i 1} {$i < [llength $insts]} {incr i} {
    if {[leaf_of [lindex $insts $i-1]] ne [leaf_of [lindex $insts $i]]} {
      incr changes
    }
  }
  return $changes
}

if {$reordering} {
  set changes_before 0
  set changes_after  0
  set rewired        0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # The chain as it stands, from scan_in to scan_out
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan reorder: scan_in\[$chain\] is missing or unconnected"
    }
    set net      [$port getNet]
    set elements {}
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "scan reorder: chain $chain has [llength $loads] scan loads after [llength $elements] elements"
      }
      lassign [lindex $loads 0] kind inst inverted
      if {$kind eq "port"} break
      lappend elements [list $kind $inst]
      set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      if {$net eq "NULL"} {
        error "scan reorder: chain $chain stops at [$inst getName]"
      }
    }

    # Runs of flops of one clock root and edge, cut at lockups. A step that
    # repair buffered at the stitch stays as it is and cuts the run too,
    # because deleting those buffers in the clock-tree session crashed its
    # repair_design (signal 11 in RepairDesign::repairDriver).
    set runs {}
    set run  {}
    set key  ""
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "lockup"} {
        if {[llength $run] > 0} { lappend runs $run }
        set run {}
        set key ""
        continue
      }
      set this   [list $root_of_flop($inst) $falling_of($inst)]
      set driver [[[$inst findITerm SI] getNet] getFirstOutput]
      set direct [expr {$driver ne "NULL" && [$driver getInst] eq [lindex $run end]}]
      if {($this ne $key || !$direct) && [llength $run] > 0} {
        lappend runs $run
        set run {}
      }
      set key $this
      lappend run $inst
    }
    if {[llength $run] > 0} { lappend runs $run }

    set names {}
    foreach element $elements {
      lappend names [[lindex $element 1] getName]
    }
    foreach run $runs {
      set order [leaf_order $run]
      incr changes_before [leaf_changes $run]
      incr changes_after  [leaf_changes $order]
      array unset before
      for {set i 1} {$i < [llength $run]} {incr i} {
        set before([lindex $run $i]) [lindex $run $i-1]
      }
      for {set i 1} {$i < [llength $order]} {incr i} {
        set inst [lindex $order $i]
        set prev [lindex $order $i-1]
        if {$before($inst) eq $prev} continue
        set si [$inst findITerm SI]
        $si disconnect
        $si connect [[$prev findITerm QN] getNet]
        incr rewired
      }
      # The plan that the trace below must find
      set at [lsearch -exact $names [[lindex $run 0] getName]]
      set names [lreplace $names $at [expr {$at + [llength $run] - 1}] {*}[lmap inst $order {$inst getName}]]
    }
    set planned($chain) $names
  }
  puts "Scan reorder: $rewired scan inputs rewired, steps between clock leaves $changes_before before, $changes_after after"
}

set failures {}
foreach inst $flops {
  set in_chain($inst) -1
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port     [$block findBTerm "scan_in\[$chain\]"]
  set net      [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set elements {}
  set ended    0
  if {$net eq "NULL"} {
    lappend failures "chain $chain: scan_in\[$chain\] is missing or unconnected"
    set chain_elements($chain) {}
    continue
  }
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend failures "chain $chain: [llength $loads] scan loads after [llength $elements] elements"
      break
    }
    lassign [lindex $loads 0] kind inst inverted
    if {$inverted % 2} {
      lappend elements [list inverter "" 1 "" ""]
    }
    if {$kind eq "port"} {
      if {$inst ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at port $inst"
      }
      set ended 1
      break
    }
    set clock [[$inst findITerm CLK] getNet]
    lassign [clock_root $clock] root inverted_clock
    if {$kind eq "flop"} {
      if {$in_chain($inst) >= 0} {
        lappend failures "chain $chain reaches [$inst getName] again (chain $in_chain($inst))"
        break
      }
      set in_chain($inst) $chain
      set falling [expr {(($edge_of($inst) eq "L") + $inverted_clock) % 2}]
      lappend elements [list flop $inst 1 $root $falling]
      set net [[$inst findITerm QN] getNet]
    } else {
      set falling [expr {([string match DHL* [master_of $inst]] + $inverted_clock) % 2}]
      lappend elements [list lockup $inst 0 $root $falling]
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      lappend failures "chain $chain stops at [$inst getName]"
      break
    }
  }
  set chain_elements($chain) $elements
  if {!$ended} continue

  # Flops, lockups and the rules between neighbours
  set previous   {}
  set flop_names {}
  set names      {}
  foreach element $elements {
    lassign $element kind inst inverts root falling
    if {$kind eq "inverter"} continue
    lappend names [$inst getName]
    if {$kind eq "lockup"} {
      # A rising-edge launch needs a latch open while its clock is low,
      # a falling-edge launch one open while it is high
      if {[lindex $previous 0] ne "flop" || [lindex $previous 3] ne $root || [lindex $previous 4] != $falling} {
        lappend failures "chain $chain: lockup [$inst getName] is not clocked with the flop before it"
      }
    } elseif {[llength $previous] > 0} {
      lassign $previous prev_kind prev_inst - prev_root prev_falling
      if {$prev_kind eq "flop" && ($prev_root ne $root || $prev_falling != $falling)} {
        if {!($prev_falling && !$falling)} {
          lappend failures "chain $chain: [$prev_inst getName] ($prev_root) to [$inst getName] ($root) without a lockup"
        }
      }
      if {!$prev_falling && $falling} {
        lappend failures "chain $chain: rising to falling edge at [$inst getName]"
      }
    }
    if {$kind eq "flop"} {
      lappend flop_names [$inst getName]
    }
    set previous $element
  }
  set last [lindex $flop_names end]
  if {[matches $last $no_end]} {
    lappend failures "chain $chain ends on synchronizer stage $last"
  }
  if {($stitching || $reordering) && $names ne $planned($chain)} {
    lappend failures "chain $chain differs from its plan"
  }
  set length($chain) [llength $flop_names]
}

set unchained 0
foreach inst $flops {
  if {$in_chain($inst) < 0} {
    incr unchained
  }
}
if {$unchained > 0} {
  lappend failures "$unchained scan flops are in no chain"
}

# Balance among the chains that reach their scan_out
set lengths [lsort -integer [lmap chain [array names length] {set length($chain)}]]
if {[llength $lengths] > 0 && [lindex $lengths end] - [lindex $lengths 0] > 1} {
  lappend failures "chains unbalanced, [lindex $lengths 0] to [lindex $lengths end] flops"
}

# Every scan enable must come from scan_en
set enables 0
foreach inst $flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
    incr enables
  }
}
if {$enables > 0} {
  lappend failures "$enables scan enables do not come from scan_en"
}

# ----------------------------------------------------------------------------
# Chain report and list
# ----------------------------------------------------------------------------
proc json_string {text} {
  return "\"[string map [list \\ \\\\ \" \\\"] $text]\""
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "\"$key\": $value"
  }
  return "\{[join $fields {, }]\}"
}

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report "Scan chains of [$block getName], traced from scan_in to scan_out after repair"
puts $report ""
puts $report [format "%-5s  %5s  %7s  %10s  %-34s  %9s  %7s  %7s" Chain Flops Lockups Inversions "Box (um)" "Length um" \
  "In um" "Out um"]
set ends    {}
set records {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [center [$block findBTerm "scan_in\[$chain\]"]] px py
  set xs         {}
  set ys         {}
  set wire       0
  set head       0
  set items      {}
  set firsts     {}
  set counts     [dict create flop 0 lockup 0 inverter 0]
  set inversions 0
  set latches    {}
  foreach element $chain_elements($chain) {
    lassign $element kind inst inverts root falling
    dict incr counts $kind
    incr inversions $inverts
    if {$kind eq "inverter"} {
      lappend items [json_object {name "\"\"" kind "\"inverter\"" inverts true}]
      continue
    }
    lassign [center $inst] x y
    set step [expr {abs($x - $px) + abs($y - $py)}]
    if {[llength $xs] == 0} {
      set head $step
    }
    lappend xs $x
    lappend ys $y
    set wire [expr {$wire + $step}]
    lassign [list $x $y] px py
    lappend items [json_object [list name [json_string [$inst getName]] kind "\"$kind\"" \
      inverts [expr {$inverts ? "true" : "false"}] clock [json_string $root] \
      edge [expr {$falling ? "\"falling\"" : "\"rising\""}]]]
    if {$kind eq "flop"} {
      lappend firsts "[$inst getName] ($root)"
    } else {
      lappend latches [format "%-5d  lockup %s (%s, %s) after %s" $chain [$inst getName] [master_of $inst] \
        $root [lindex $firsts end]]
    }
  }
  lassign [center [$block findBTerm "scan_out\[$chain\]"]] x y
  set tail [expr {abs($x - $px) + abs($y - $py)}]
  set wire [expr {$wire + $tail}]
  set box  "-"
  if {[llength $xs] > 0} {
    set xs  [lsort -integer $xs]
    set ys  [lsort -integer $ys]
    set box [format "(%.1f %.1f) (%.1f %.1f)" [um [lindex $xs 0]] [um [lindex $ys 0]] [um [lindex $xs end]] [um [lindex $ys end]]]
  }
  puts $report [format "%-5d  %5d  %7d  %10d  %-34s  %9.1f  %7.1f  %7.1f" $chain [dict get $counts flop] \
    [dict get $counts lockup] $inversions $box [um $wire] [um $head] [um $tail]]
  lappend ends [format "%-5d  first  %s" $chain [lindex $firsts 0]]
  lappend ends [format "%-5d  last   %s" $chain [lindex $firsts end]] {*}$latches

  lappend records [json_object [list index $chain scan_in [json_string "scan_in\[$chain\]"] \
    scan_out [json_string "scan_out\[$chain\]"] length [dict get $counts flop] \
    lockups [dict get $counts lockup] inversions $inversions \
    elements "\[\n      [join $items ",\n      "]\n    \]"]]
}

set json [open $::env(REPORT_DIR)/scan_chains.json w]
puts $json "\{\n  \"design\": [json_string [$block getName]],\n  \"chains\": \[\n    [join $records ",\n    "]\n  \]\n\}"
close $json

puts $report ""
puts $report "Chain ends and lockup latches"
puts $report ""
puts $report [join $ends "\n"]
puts $report ""
if {[llength $failures] > 0} {
  puts $report "FAILED"
  puts $report [join $failures "\n"]
} else {
  puts $report "All chains pass: balance, ends, lockups, enables and connectivity"
}
close $report

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "Scan stitch failure: $failure"
  }
  error "[llength $failures] scan chain rules broken, see scan_chains.rpt"
}
puts "Scan stitch: chains of [lindex $lengths 0] to [lindex $lengths end] flops traced and checked"

if {$stitching} {
  write_db $::env(STAGE_OUT)
}
