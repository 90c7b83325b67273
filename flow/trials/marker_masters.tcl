# ============================================================================
# marker_masters.tcl : list each placed instance with its master and box (um)
# ============================================================================
# openroad -no_init -exit flow/trials/marker_masters.tcl, with ODB and OUT in
# the environment; flow/trials/marker_masters.py reads the list.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.4f %.4f %.4f %.4f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
