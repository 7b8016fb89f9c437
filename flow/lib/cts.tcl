# Clock tree and timing repair

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl

open_corner_stage detail_place
read_flow_constraints
set_data_slew_target
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set_flow_dont_use

# Build the block's clock structure
source flow/$design/clock.tcl

# Read the constraints again on the built tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_flow_constraints
set_data_slew_target
estimate_parasitics -placement
foreach corner $timing_corners {
  puts [format "timing: after the tree, %s corner setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}

# Repair slew, capacitance and long wires, then setup at both corners
# The hold margin covers the change from estimated to extracted parasitics.
set setup_margin 0.05
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Legalize, then repair again what legalization moved, by sizing alone
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
save_stage cts
write_def $::env(BUILD_DIR)/cts/$design.def

# Report timing on the tree
estimate_parasitics -placement
report_corner_timing $::env(BUILD_DIR)/cts
