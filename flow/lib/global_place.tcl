# Global placement

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

open_stage floorplan
read_constraints $timing_mode
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top

# Place timing- and routability-driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Connect the supplies of the buffers that timing-driven placement keeps
global_connect

# Stitch the scan chains by location
source flow/lib/stitch.tcl
stitch_chains $scan_chains $scan_enable

save_stage global_place
