# ============================================================================
# libraries.tcl : kit LEF and slow-corner Liberty for OpenROAD
# ============================================================================

set_thread_count $::env(NUM_THREADS)

# Physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Timing views, standard cells first so the session works in ps and fF.
# The kit's output-pin timing groups (STA-1212) are harmless.
suppress_message STA 1212
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
