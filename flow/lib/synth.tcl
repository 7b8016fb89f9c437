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

# Leave the generic ABC pass out
# It maps for area without a delay target, folds prefix trees into chains, and leaves the final
# mapping nothing to aim at: with it, delay targets of 5.0, 5.5 and 6.5 ns gave the same netlist.
synth -top $design -run fine:check -noabc -extra-map +/choices/sklansky.v

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map registers and logic for delay
# ABC maps and sizes toward the combinational delay target that the specification derives from
# the period. The target is written into the script itself, because Yosys fills {D} only in its
# own scripts, and the buffering step is left out: placement repairs wires that synthesis cannot see.
# Sizing sees pin loads alone: with the Liberty's default wire load (100k) the unbuffered reset
# and test nets read microseconds and took the sizing's critical path.
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt

set script [open $out/abc.script w]
puts $script "strash\ndch\nmap -D $synth_delay_ps -B 0.9\ntopo\nstime -p\nupsize -D $synth_delay_ps\ndnsize -D $synth_delay_ps\nstime -p"
close $script
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $synth_driver\nset_load $synth_load_ff"
close $constr
setundef -zero
abc -script $out/abc.script -liberty $cell_lib(slow) {*}$dont_use -constr $out/abc.constr -D $synth_delay_ps

# Tie constants and tidy
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and count
tee -o $out/check.txt check
check -assert -mapped
tee -o $out/stat.txt stat -liberty $cell_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
