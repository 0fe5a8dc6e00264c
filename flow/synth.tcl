# Synthesis
yosys -import

set build $::env(FLOW_BUILD)
set top $::env(DESIGN)

# Read cell and macro views
foreach lib [concat $::env(LIBS_SS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
if {$::env(NUM_TREES) ne ""} {
  lappend slang_args -G NUM_TREES=$::env(NUM_TREES)
}
foreach name [concat $::env(MACRO_NAMES)] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep per-tree registers apart
# Flat synthesis would merge the copies of the samples and path bits that each tree holds, since their inputs are equal.
set kept 0
foreach module [concat $::env(SYNTH_KEEP_REGISTERS)] {
  select -set copies $module/t:\$*dff*
  setattr -set keep 1 @copies
  incr kept [llength [tee -q -s result.string select -list @copies]]
}
puts "Kept $kept register cells distinct"

# Keep the instantiated clock gates and macros
setattr -set keep 1 t:ICG*
foreach name [concat $::env(MACRO_NAMES)] {
  setattr -set keep 1 t:$name
}

# Map generic logic
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches and flops
techmap -map $::env(SYNTH_LATCH_MAP)
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS)] {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero

# Map combinational logic
set abc_libs {}
foreach lib [concat $::env(SYNTH_ABC_LIBS)] {
  lappend abc_libs -liberty $lib
}
# Load each ABC output with four BUFx2 inputs.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$abc_libs {*}$dont_use -constr $build/abc.constr -D $::env(CLOCK_PERIOD_PS)

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# Write the netlist and statistics
write_verilog -noexpr -nohex -nodec $build/1_synth.v
set stat_libs {}
foreach lib [concat $::env(LIBS_SS)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build/reports/synth_stat.json stat -json {*}$stat_libs
