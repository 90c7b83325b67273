# ============================================================================
# clock_taps.tcl : macro clock pins and their tree taps
# ============================================================================

namespace eval clock_taps {

  variable clock_pins {clk wclk rclk}
  # Each buffered macro clock pin as {pin buffer target ancestors level},
  # ancestors listing the nets from the nearest leaf up to the root
  variable macro_taps {}

  proc detach_macro_clocks {block} {
    variable clock_pins
    set detached {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set net  [$iterm getNet]
        if {$name ni $clock_pins || $net eq "NULL"} continue
        lappend detached [list [$inst getName] $name [$net getName]]
        $iterm disconnect
      }
    }
    if {[llength $detached] == 0} {
      error "no macro clock pin found to detach"
    }
    return $detached
  }

  # Registers with an early scheduled offset come off the tree like the
  # macros, and are hung on it again at the level that their offset asks for
  proc detach_register_clocks {block offsets} {
    set detached {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
      if {[scheduled_offset [$inst getName] $offsets] >= 0} continue
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend detached [list [$inst getName] CLK [[$iterm getNet] getName]]
      $iterm disconnect
    }
    return $detached
  }

  # Clock buffers and inverters that the tree builder added pass the clock on
  proc passes_clock {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|INV|HB)} $master]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc driver_pin {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    return ""
  }

  # Nets of one tree from its root, each with its parent net
  proc tree_nets {root} {
    set parents [dict create [$root getName] ""]
    set queue [list $root]
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![passes_clock $inst]} continue
        set next [output_net $inst]
        if {$next eq "NULL" || [dict exists $parents [$next getName]]} continue
        dict set parents [$next getName] [$net getName]
        lappend queue $next
      }
    }
    return $parents
  }

  # A leaf net drives at least one register clock pin
  proc register_sink {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [passes_clock $inst]} continue
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    return ""
  }

  # Latest rising arrival in the session's time unit (ps)
  proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      error "no clock arrival at $pin"
    }
    return $value
  }

  # The database escapes the brackets of a name (acked_seq_q\[0\]); an
  # entry matches the name with or without its escapes, as the own checks
  # read it
  proc scheduled_offset {name offsets {pin ""}} {
    set plain [string map {\\ ""} $name]
    foreach entry $offsets {
      lassign $entry pattern offset
      foreach candidate [list $name $plain $name/$pin $plain/$pin] {
        if {[string match $pattern $candidate]} {
          return $offset
        }
      }
    }
    return 0
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Each detached clock pin (a macro's, or a register's with an early
  # offset) is served from the leaf net nearest to it, or from an ancestor
  # of that leaf whose arrival best matches the pin's scheduled offset.
  # A register pin joins the chosen net. A macro pin gets a buffer of its
  # own (buffer_cell) beside it, driven from an ancestor of the leaf: a
  # macro clock pin loads a net like some fifty register pins, and hung
  # straight on leaf nets (run route-12) the macros slowed those leaves to
  # 113 ps of slew at TT at their registers and were the latest sinks of
  # core_clk and dfi_clk. The buffer's stage is taken to cost what the
  # leaf's own stage costs: the leaf's register arrival less the arrival at
  # its parent net's driver.
  proc attach_macro_clocks {block detached offsets report buffer_cell} {
    set trees [dict create]
    set master [[$block getDataBase] findMaster $buffer_cell]
    if {$master eq "NULL"} {
      error "macro clock buffer $buffer_cell is not in the libraries"
    }
    set buffers 0
    set file [open $report w]
    puts $file [format "%-48s %-6s %-44s %5s %9s %9s %9s  %s" \
      instance pin net level target_ps leaf_ps tap_ps buffer]
    foreach entry $detached {
      lassign $entry inst_name pin_name root_name
      set root [$block findNet $root_name]
      if {$root eq "NULL"} {
        error "clock net $root_name of $inst_name/$pin_name is gone after the tree"
      }
      if {![dict exists $trees $root_name]} {
        dict set trees $root_name [tree_nets $root]
      }
      set parents [dict get $trees $root_name]
      set inst  [$block findInst $inst_name]
      set iterm [$inst findITerm $pin_name]
      set here  [location $iterm]
      set is_macro [[$inst getMaster] isBlock]
      set offset   [scheduled_offset $inst_name $offsets $pin_name]

      set leaf ""
      set best 1e30
      dict for {name parent} $parents {
        set net [$block findNet $name]
        if {[register_sink $net] eq ""} continue
        set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
        if {[llength $drivers] == 0} continue
        set d [distance $here [location [lindex $drivers 0]]]
        if {$d < $best} {
          set best $d
          set leaf $name
        }
      }
      if {$leaf eq ""} {
        error "no leaf net of $root_name drives a register"
      }

      set leaf_arrival [arrival [register_sink [$block findNet $leaf]]]
      set target [expr {$leaf_arrival + $offset}]
      set chosen $leaf
      set level  0
      set tap_arrival $leaf_arrival
      set parent [dict get $parents $leaf]
      if {$is_macro && $parent ne "" && [driver_pin [$block findNet $parent]] ne ""} {
        # The buffer's stage, from the leaf's own. The first candidate is
        # the leaf's parent, and the leaf itself only for a pin scheduled
        # later than its leaf.
        set stage [expr {$leaf_arrival - [arrival [driver_pin [$block findNet $parent]]]}]
        set chosen ""
        if {$offset > 0} {
          set chosen $leaf
          set tap_arrival [expr {$leaf_arrival + $stage}]
        }
        set net_name $leaf
        set depth 0
        while {[dict get $parents $net_name] ne ""} {
          set net_name [dict get $parents $net_name]
          incr depth
          set driver [driver_pin [$block findNet $net_name]]
          if {$driver eq ""} break
          set value [expr {[arrival $driver] + $stage}]
          if {$chosen eq "" || abs($value - $target) < abs($tap_arrival - $target)} {
            set chosen $net_name
            set level $depth
            set tap_arrival $value
          }
        }
      } elseif {$offset < 0} {
        set net_name $leaf
        set depth 0
        while {[dict get $parents $net_name] ne ""} {
          set net_name [dict get $parents $net_name]
          incr depth
          set driver [driver_pin [$block findNet $net_name]]
          if {$driver eq ""} break
          set value [arrival $driver]
          if {abs($value - $target) < abs($tap_arrival - $target)} {
            set chosen $net_name
            set level $depth
            set tap_arrival $value
          }
        }
      }
      set buffer_name "-"
      if {$is_macro && ($level > 0 || $offset > 0)} {
        set buffer_name clock_macro_$buffers
        incr buffers
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set um [[$block getDataBase] getDbuPerMicron]
        $buffer setLocation [lindex $here 0] [lindex $here 1]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${buffer_name}_out]
        $out setSigType CLOCK
        set in_pin  ""
        set out_pin ""
        foreach it [$buffer getITerms] {
          set mterm [$it getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getIoType] eq "INPUT"} { set in_pin $it }
          if {[$mterm getIoType] eq "OUTPUT"} { set out_pin $it }
        }
        $in_pin connect [$block findNet $chosen]
        $out_pin connect $out
        $iterm connect $out
        set ancestors [list $leaf]
        set net_name $leaf
        while {[dict get $parents $net_name] ne ""} {
          set net_name [dict get $parents $net_name]
          if {[driver_pin [$block findNet $net_name]] eq ""} break
          lappend ancestors $net_name
        }
        variable macro_taps
        lappend macro_taps [list "$inst_name/$pin_name" $buffer_name $target $ancestors $level]
      } else {
        $iterm connect [$block findNet $chosen]
      }
      puts $file [format "%-48s %-6s %-44s %5d %9.1f %9.1f %9.1f  %s" $inst_name $pin_name $chosen \
        $level $target $leaf_arrival $tap_arrival $buffer_name]
    }
    close $file

    return $buffers
  }

  # The buffer's stage is only estimated when a macro's tap is chosen, and
  # costs more than the leaf's own stage: a macro clock pin loads its
  # buffer like some fifty register pins. In run route-14 the macro clock
  # buffers took 44 to 58 ps against about 30 ps for a leaf stage, and the
  # macros were the latest sinks of both trunk clocks (replay RAM 1 at
  # 406.6 ps, 55 ps over its tap's target). Each buffered macro pin is
  # timed here as built, and its buffer's input moves one net up or down
  # the ancestors of its leaf while that brings the pin's arrival nearer
  # its target by more than the tolerance; a move that does not is undone.
  proc settle_macro_clocks {block report tolerance rounds} {
    variable macro_taps
    set file [open $report w]
    puts $file [format "%-56s %-16s %9s %9s %9s %6s %6s" pin buffer target_ps before_ps after_ps level moves]
    set moved 0
    set settled {}
    foreach record $macro_taps {
      lassign $record pin buffer_name target ancestors level
      set buffer [$block findInst $buffer_name]
      set in_pin ""
      foreach it [$buffer getITerms] {
        if {[$it isInputSignal]} { set in_pin $it }
      }
      set before [arrival $pin]
      set now $before
      set moves 0
      for {set round 0} {$round < $rounds} {incr round} {
        set error [expr {$now - $target}]
        if {abs($error) <= $tolerance} break
        set next [expr {$error > 0 ? $level + 1 : $level - 1}]
        if {$next < 1 || $next >= [llength $ancestors]} break
        $in_pin disconnect
        $in_pin connect [$block findNet [lindex $ancestors $next]]
        estimate_parasitics -placement
        set value [arrival $pin]
        if {abs($value - $target) + $tolerance >= abs($error)} {
          $in_pin disconnect
          $in_pin connect [$block findNet [lindex $ancestors $level]]
          estimate_parasitics -placement
          break
        }
        set level $next
        set now $value
        incr moves
      }
      if {$moves > 0} { incr moved }
      lappend settled [list $pin $buffer_name $target $ancestors $level]
      puts $file [format "%-56s %-16s %9.1f %9.1f %9.1f %6d %6d" $pin $buffer_name $target $before $now $level $moves]
    }
    set macro_taps $settled
    close $file
    return $moved
  }

  # Register clock pins under a net, through the tree's buffers
  proc sinks_under {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_clock $inst]} {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend queue $next
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    return $pins
  }

  proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
  }

  proc add_delay {block net_name cell name} {
    set driver [lindex [lmap it [[$block findNet $net_name] getITerms] \
      {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
    set at [location $driver]
    set um [[$block getDataBase] getDbuPerMicron]
    insert_buffer -net $net_name -buffer_cell $cell -buffer_name $name \
      -location [list [expr {double([lindex $at 0]) / $um}] [expr {double([lindex $at 1]) / $um}]]
  }

  # The tree builder balances each local tree on its own, so the trees
  # under the taps, the clock gates and the cfg_clk root end at different
  # depths. Each root whose registers arrive early gets delay cells at its
  # top until their mean reaches the target, a percentile of the roots'
  # means weighted by their registers. Every timing update after a change
  # at a clock root retimes most of the block, so the cells go in three
  # rounds: one cell, a second to learn the step, then the rest.
  proc balance_roots {block roots percentile cell tolerance report {prefix clock_delay}} {
    set pins    [dict create]
    set before  [dict create]
    foreach root $roots {
      set sinks [sinks_under [$block findNet $root]]
      if {[llength $sinks] == 0} continue
      dict set pins $root $sinks
      dict set before $root [mean_arrival $sinks]
    }
    set order [lsort -real -stride 2 -index 1 $before]
    set total 0
    dict for {root sinks} $pins {
      incr total [llength $sinks]
    }
    set running 0
    set target 0
    foreach {root mean} $order {
      incr running [llength [dict get $pins $root]]
      set target $mean
      if {$running >= $total * $percentile / 100.0} break
    }

    set cells [dict create]
    set added 0
    set now $before
    foreach round {first second rest} {
      set late [dict create]
      dict for {root mean} $now {
        if {$mean >= $target - $tolerance} continue
        set count 1
        if {$round eq "rest"} {
          set step [expr {max(5.0, [dict get $now $root] - [dict get $last $root])}]
          set count [expr {min(20, int(round(($target - $mean) / $step)))}]
        }
        for {set k 0} {$k < $count} {incr k} {
          add_delay $block $root $cell ${prefix}_$added
          incr added
          dict incr cells $root
        }
        dict set late $root 1
      }
      if {[dict size $late] == 0} break
      estimate_parasitics -placement
      set last $now
      set now [dict create]
      dict for {root sinks} $pins {
        dict set now $root [expr {[dict exists $late $root] ? [mean_arrival $sinks] : [dict get $last $root]}]
      }
    }

    set file [open $report w]
    puts $file [format "Target %.1f ps, %d%% of %d registers\n" $target $percentile $total]
    puts $file [format "%-56s %6s %9s %9s %6s" root sinks before_ps after_ps cells]
    foreach {root mean} $order {
      set count [expr {[dict exists $cells $root] ? [dict get $cells $root] : 0}]
      puts $file [format "%-56s %6d %9.1f %9.1f %6d" $root [llength [dict get $pins $root]] $mean \
        [dict get $now $root] $count]
    }
    close $file
    return $added
  }

  # A lockup latch closes on the falling edge, which every clock buffer
  # passes more slowly than the rising one at SS: hung on a leaf, route-13's
  # latch was core_clk's latest sink at 46.7 ps after its neighbours. Each
  # latch moves up the given number of buffer levels of its local tree.
  proc raise_lockups {block pattern levels} {
    set raised 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set clock [$inst findITerm CLK]
      set net   [$clock getNet]
      for {set level 0} {$level < $levels} {incr level} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![passes_clock $driver] || [string match trunk_* [$driver getName]]} break
        set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$input getNet]
      }
      if {$net ne [$clock getNet]} {
        $clock disconnect
        $clock connect $net
        incr raised
      }
    }
    return $raised
  }

  proc require_supplies {block} {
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
}
