# Fill and final database

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl

open_corner_stage antenna_eco
set final $::env(BUILD_DIR)/final

# Fill the rows
# Plain fill cells only: the kit's decap cells break the Metal1 spacing rule beside routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Stop on a supply pin without its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "finish: $unconnected supply pins are on no net"
}
puts "finish: every supply pin is on its net"

# Write the final database, and the DEF and netlist that streaming and the views read
save_stage final
write_def $final/$design.def
write_verilog -remove_cells $fill_cells $final/$design.v
tee -file $final/design.rpt -quiet {report_design_area}
tee -file $final/design.rpt -append -quiet {report_cell_usage}
puts "finish: final database, DEF and netlist written to $final"
