# ============================================================================
# clock_trunk.tcl : lengthwise clock trunks with balanced taps
# ============================================================================

namespace eval clock_trunk {

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # The test clock mux is the one gate that the clock port drives
  proc mux_of {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "$port drives [llength $loads] pins, expected only its test clock mux"
    }
    return [[lindex $loads 0] getInst]
  }

  proc add_buffer {block master name x y input} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $input
      } else {
        $iterm connect $output
      }
    }
    return $output
  }

  # A root buffer at the mux drives a binary trunk along the core's middle
  # row. Every level halves its segment, so each tap sees the same number of
  # buffers and the same wire, and the last level gives the taps. Returns
  # the nets under which local trees are to be built.
  proc build {block port levels master_name tap_name ndr} {
    set master [[ord::get_db] findMaster $master_name]
    set tap_master [[ord::get_db] findMaster $tap_name]
    if {$master eq "NULL" || $tap_master eq "NULL"} {
      error "no master $master_name or $tap_name"
    }
    set mux  [mux_of $block $port]
    set root [output_net $mux]
    set sinks [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

    set core  [$block getCoreArea]
    set row_h [[lindex [$block getRows] 0] getSite]
    set row_h [$row_h getHeight]
    set y_mid [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / 2 / $row_h) * $row_h}]
    lassign [$mux getLocation] mux_x mux_y

    set name  trunk_${port}
    set first [add_buffer $block $master ${name}_root $mux_x $y_mid $root]
    set segments [list [list [$core xMin] [$core xMax] $first]]
    set trunk_nets [list $first]
    for {set level 1} {$level <= $levels} {incr level} {
      set next {}
      foreach segment $segments {
        lassign $segment x0 x1 input
        set half [expr {($x1 - $x0) / 2}]
        foreach {a b} [list $x0 [expr {$x0 + $half}] [expr {$x0 + $half}] $x1] {
          set index [llength $next]
          set net [add_buffer $block $master ${name}_${level}_${index} [expr {($a + $b) / 2}] $y_mid $input]
          lappend next [list $a $b $net]
          lappend trunk_nets $net
        }
      }
      set segments $next
    }

    # Each tap drives the clock gates over its stretch of the core directly
    # and one more buffer for the registers, under which the local tree is
    # built. A gate then stands where a local tree's first buffer stands, so
    # gated and free registers see about the same depth.
    set regs {}
    foreach segment $segments {
      lassign $segment x0 x1 net
      set tap [string map {_out ""} [$net getName]]
      lappend regs [add_buffer $block $tap_master ${tap}_regs [expr {($x0 + $x1) / 2}] $y_mid $net]
    }
    foreach iterm $sinks {
      set x [lindex [[$iterm getInst] getLocation] 0]
      set gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
      set index 0
      foreach segment $segments {
        if {$x < [lindex $segment 1] || $segment eq [lindex $segments end]} break
        incr index
      }
      $iterm disconnect
      if {$gate} {
        $iterm connect [lindex $segments $index 2]
      } else {
        $iterm connect [lindex $regs $index]
      }
    }

    # The trunk and the taps keep the wide and spaced wires
    foreach net $trunk_nets {
      $net setNonDefaultRule $ndr
    }
    return [lmap net $regs {$net getName}]
  }

  # The trunk port whose tree a local root hangs from: a tap's register
  # buffer, or a clock gate on a tap net. Other roots (cfg_clk's) give "".
  proc root_port {block root} {
    set name $root
    set net [$block findNet $root]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set name [[[$inst findITerm CLK] getNet] getName]
      }
    }
    foreach port $::env(CTS_TRUNK_CLOCKS) {
      if {[string match trunk_${port}_* $name]} {
        return $port
      }
    }
    return ""
  }

  # The tree builder moves each clock gate to the middle of its registers,
  # so that a tap net reaches the gates of its stretch all over the strip's
  # height (31 ps of wire on average in run route-13). Moved onto the trunk
  # row above or below its own column, a gate sits on a short tap net and
  # drives the distance to its local tree instead.
  proc gates_to_row {block} {
    set core  [$block getCoreArea]
    set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
    set y_mid [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / 2 / $row_h) * $row_h}]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || ![string match trunk_* [$clock getName]]} continue
      set x [lindex [$inst getLocation] 0]
      $inst setLocation $x [expr {$y_mid + ($moved % 2 ? 0 : -$row_h)}]
      $inst setPlacementStatus PLACED
      incr moved
    }
    return $moved
  }

  # Clock gates below a tap pass it on, so their nets get local trees too
  proc gated_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set net [output_net $inst]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    return $nets
  }
}
