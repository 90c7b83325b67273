# ============================================================================
# r13_floorplan.tcl : one rotated replay RAM with its flops
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Every RAM pin gets its own net to a flop, so the router must reach all of
# them: rd_out[i] feeds a flop whose output drives wd_in[i], and the address
# and controls come from flops on the low read bits.
set netlist $::env(TRIAL_DIR)/r13_trial.v
set out [open $netlist w]
puts $out "module r13_trial (input clk);"
puts $out "  wire \[127:0\] rd;"
puts $out "  wire \[127:0\] wd;"
puts $out "  wire \[7:0\] addr;"
puts $out "  wire ce;"
puts $out "  wire we;"
puts $out "  fakeram_256x128 u_ram (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd), .rd_out(rd));"
for {set i 0} {$i < 128} {incr i} {
  puts $out "  DFFHQNx1_ASAP7_75t_L u_wd_$i (.CLK(clk), .D(rd\[$i\]), .QN(wd\[$i\]));"
}
for {set i 0} {$i < 8} {incr i} {
  puts $out "  DFFHQNx1_ASAP7_75t_L u_addr_$i (.CLK(clk), .D(rd\[$i\]), .QN(addr\[$i\]));"
}
puts $out "  DFFHQNx1_ASAP7_75t_L u_ce (.CLK(clk), .D(rd\[8\]), .QN(ce));"
puts $out "  DFFHQNx1_ASAP7_75t_L u_we (.CLK(clk), .D(rd\[9\]), .QN(we));"
puts $out "endmodule"
close $out

read_verilog $netlist
link_design r13_trial

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The RAM turned on its side along the north edge, as in the TX half of the
# block, with the flops in front of its pins. The upright control case
# stands it at the west end of a taller core with its pins facing east.
set orient $::env(R13_ORIENT)
set height [expr {$orient eq "R90" ? 45.36 : 95.04}]
initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 120.0 $height] \
  -core_area [list 1.08 1.08 118.92 [expr {$height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# RAM
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set ram   [$block findInst u_ram]
set ram_h [expr {[[$ram getMaster] getWidth] / double($dbu)}]
set top   [expr {[$core yMax] / double($dbu)}]
$ram setOrient $orient
if {$orient eq "R90"} {
  $ram setLocation [expr {int(18.0 * $dbu)}] [expr {int(($top - $ram_h) * $dbu)}]
} else {
  $ram setLocation [$core xMin] [$core yMin]
}

# The pins are 24 nm squares on M4. Turned, they face south and can only be
# reached from M5, so their centres go on M5 tracks. Upright, they are reached
# by M4 from the side, so their centres go on M4 tracks.
if {$::env(R13_SNAP)} {
  set pin [[$ram findITerm {rd_out[0]}] getBBox]
  lassign [$ram getLocation] x y
  if {$orient eq "R90"} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count step
    $ram setLocation [expr {$x + ($origin - [$pin xCenter]) % $step}] $y
  } else {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count step
    $ram setLocation $x [expr {$y + ($origin - [$pin yCenter]) % $step}]
  }
}
$ram setPlacementStatus FIRM

# The 5 um band in front of the pins takes only buffers
set box [$ram getBBox]
if {$orient eq "R90"} {
  set band [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - int(5.0 * $dbu)}] \
    [$box xMax] [$box yMin]]
} else {
  set band [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + int(5.0 * $dbu)}] [$box yMax]]
}
$band setSoft

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $::env(STAGE_OUT)
