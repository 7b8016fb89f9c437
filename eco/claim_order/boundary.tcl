# Arbiter boundary of the released RTL

yosys -import
source $::env(FLOW_SETUP)
set out $::env(STAGE_DIR)
set files $::env(RTL_FILES)

# Read the kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $macro_masters {
  read_liberty -lib $kit/sg13g2_sram/lib/${master}_$macro_corner(slow).lib
}

# Elaborate, and keep every net of the bank arbiters
# The elaboration is flat already. The kept nets keep the arbiter's instance path, so that the
# functions of its ports can be looked up in the routed netlist, where the arbiter has no
# boundary of its own. Brackets select characters in a pattern, so each stands as a question mark.
plugin -i slang
read_slang --top $design {*}$files
hierarchy -check -top $design
setattr -set keep 1 w:data_xbar.bank?*?.arbiter.*

# Synthesize to generic gates with the flow's register names
synth -top $design -flatten -run :fine
opt -purge
synth -top $design -run fine:check -noabc
splitnets
yosys rename -wire t:*DFF*
setundef -zero
splitnets
opt_clean
write_verilog -noattr -noexpr -nohex -nodec $out/released_boundary.v
