# Electrical repair, detailed placement and placed timing

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

open_stage global_place
read_constraints $timing_mode
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells $cell]
}

# Give each constant load a tie cell nearby
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]

# Buffer the ports
buffer_ports -inputs -outputs

# Buffer long wires and repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup by sizing, pin swaps and buffers, with the clocks still ideal
repair_timing -setup
global_connect

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place

# Report placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/detail_place
report_placed_timing $reports
