# ============================================================================
# pdn.tcl : power grid, macro grids and supply checks
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 carries the block's supply pins. The M6 to M7 cut pitch keeps V6
# cuts 46 nm apart, because pdngen's default array breaks V6 spacing.
set v6_pitch {0.078 0.078}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

# ----------------------------------------------------------------------------
# Upright macros
# ----------------------------------------------------------------------------
# Supply stripes on M4 run east-west, so M5 straps cross every one
define_pdn_grid -name macro_upright -macro -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macro_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macro_upright -layers {M4 M5}
add_pdn_connect -grid macro_upright -layers {M5 M6}

# ----------------------------------------------------------------------------
# Rotated macros
# ----------------------------------------------------------------------------
# Turned by R90 the M4 stripes run north-south beside the M5 straps and meet
# them almost nowhere. M6 straps cross every stripe instead, joined by stacked
# M4 to M6 vias, and meet the M7 straps above.
define_pdn_grid -name macro_rotated -macro -voltage_domains CORE \
  -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macro_rotated -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macro_rotated -layers {M4 M6}
add_pdn_connect -grid macro_rotated -layers {M6 M7} -cut_pitch $v6_pitch

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.rpt
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[$mterm getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not on VDD or VSS"
}

write_db $::env(STAGE_OUT)
