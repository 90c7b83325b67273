# ============================================================================
# synth.tcl : Yosys synthesis of lmb to ASAP7 cells
# ============================================================================

yosys -import

set top     $::env(SYNTH_TOP)
set out_dir $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Kit cells and macros
# ----------------------------------------------------------------------------
# Liberty cells and macros are black boxes for the front end
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}
set macro_args {}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend macro_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Kept hierarchical until the netlist is written, so cells are counted per
# module. ABC runs later with the kit's speed script, and adders use the
# Kogge-Stone carry chain instead of the kit's slow full-adder cells.
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops keep the RTL register names for equivalence and for the SDC
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_PERIOD_PS)
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Reports by module, then flatten
# ----------------------------------------------------------------------------
tee -o $reports/synth_modules.txt stat {*}$liberty_args {*}$macro_args
tee -q -o $reports/synth_modules.json stat -json {*}$liberty_args {*}$macro_args

flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args {*}$macro_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
