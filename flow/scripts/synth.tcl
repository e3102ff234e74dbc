# Synthesis of the partition
yosys -import

set top $::env(DESIGN)
set results $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)

# Read the slow-corner libraries
set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Elaborate with the wrappers kept as modules
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc

# Mark synchronizer stages so that scan insertion can leave them alone
setattr -set sienna_sync_stage 1 {sienna_sync$*/t:$*dff*} {sienna_rst_sync$*/t:$*dff*}

# Keep every register under its own name. Yosys merges registers with equal inputs otherwise.
setattr -set keep 1 {t:$*dff*}

# Keep the test clock muxes as one small block each
setattr -mod -set keep_hierarchy 1 {sienna_clk_mux$*}

# Map arrays to registers word by word, before synthesis can merge words into
# wider ones: registers then keep the RTL's names (tags[7][30], not tags[1][123]),
# which sign-off's comparison with the RTL matches by name.
memory -nowiden
synth -top $top -flatten -nofsm -noabc -run :fine

# Keep the registers that arrays become as well
memory_map
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten -nofsm -noabc -run fine:check

# Name registers after the signals that they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to the primary threshold voltage, whose flop library comes first
dfflibmap -liberty [lindex $::env(SLOW_LIBS) 0] {*}$dont_use
opt -purge

# Map logic for delay with the platform flow's area script, whose mapping is
# delay-driven. Its speed script turned the timestamp's XOR tree into an
# AND-OR chain 26 cells deep.
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -constr $constraints {*}$liberty_args {*}$dont_use

# Resolve the clock muxes into the partition
setattr -mod -unset keep_hierarchy {sienna_clk_mux$*}
flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUFFER)

# List synchronizer flops for scan insertion
set file [open $results/1_synth.sync w]
foreach name [split [string trim [tee -q -s result.string select -list a:sienna_sync_stage]] "\n"] {
  puts $file [string range $name [string length $top/] end]
}
close $file

tee -o $reports/synth_check.txt check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
