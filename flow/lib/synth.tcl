# Yosys synthesis

yosys -import
source $::env(FLOW_SETUP)
set out $::env(STAGE_DIR)
set files $::env(RTL_FILES)

# Read the kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $macro_masters {
  read_liberty -lib $kit/sg13g2_sram/lib/${master}_$macro_corner(slow).lib
}

# Elaborate the RTL
plugin -i slang
read_slang --top $design {*}$files
hierarchy -check -top $design

# Synthesize flat
# Carries map to Sklansky prefix trees: the default ripple chain costs several nanoseconds
# in a 32-bit adder at the slow corner.
synth -top $design -flatten -run :fine
opt -purge
synth -top $design -run fine:check -extra-map +/choices/sklansky.v

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic for delay
# ABC gets the area script's mapping command with the core period as its delay target, without its
# buffering step: placement repairs wires that synthesis cannot see.
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt

set script [open $out/abc.script w]
puts $script "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $script
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $synth_driver\nset_load $synth_load_ff"
close $constr
setundef -zero
abc -script $out/abc.script -liberty $cell_lib(slow) {*}$dont_use -constr $out/abc.constr -D $synth_period_ps

# Tie constants and tidy
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and count
tee -o $out/check.txt check
check -assert -mapped
tee -o $out/stat.txt stat -liberty $cell_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
