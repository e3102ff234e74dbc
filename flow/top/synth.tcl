# Synthesis of the top
yosys -import

set top $::env(DESIGN)
set results $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)

# Read the slow-corner libraries
# The partition's macros are read too, since its wrappers are elaborated.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Elaborate the top with the hardened partition as a black box
# The partition's sources are read for its ports only.
read_slang --keep-hierarchy --ignore-assertions --top $top \
  --blackboxed-module $::env(BLOCK) {*}$::env(RTL_FILES) {*}$::env(BLOCK_RTL_FILES)
hierarchy -check -top $top
yosys proc

# Mark synchronizer stages so that scan insertion can leave them alone
setattr -set sienna_sync_stage 1 {sienna_sync$*/t:$*dff*} {sienna_rst_sync$*/t:$*dff*}

# Keep every register under its own name. Yosys merges registers with equal inputs otherwise.
setattr -set keep 1 {t:$*dff*}

# Keep the test clock muxes as one small block each
setattr -mod -set keep_hierarchy 1 {sienna_clk_mux$*}

# Map arrays to registers word by word, before synthesis can merge words into
# wider ones, so that registers keep the RTL's names for the comparison with it
memory -nowiden
synth -top $top -flatten -nofsm -noabc -run :fine
setattr -set keep 1 {t:$*dff*} {t:$_DFF*}
synth -top $top -flatten -nofsm -noabc -run fine:check

# Name registers after the signals that they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to the primary threshold voltage
dfflibmap -liberty [lindex $::env(SLOW_LIBS) 0] {*}$dont_use
opt -purge

# Map logic for delay at the merge clock
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints {*}$liberty_args {*}$dont_use

# Resolve the clock muxes into the top
setattr -mod -unset keep_hierarchy {sienna_clk_mux$*}
flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUFFER)

# List synchronizer flops for scan insertion, by instance name
set file [open $results/1_synth.sync w]
foreach name [split [string trim [tee -q -s result.string select -list a:sienna_sync_stage]] "\n"] {
  puts $file [string range $name [string length $top/] end]
}
close $file

# Drop the partition's parameter, which OpenROAD's netlist reader refuses
# The partition is instantiated with its defaults, which its own flow hardens.
setparam -unset BANKS t:$::env(BLOCK)

tee -o $reports/synth_check.txt check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# Stop on any parameter left on a partition instance
set netlist [open $results/1_synth.v]
set text [read $netlist]
close $netlist
if {[regexp "\\m$::env(BLOCK) #\\(" $text]} {
  error "synth: an instance of $::env(BLOCK) still has parameters"
}
