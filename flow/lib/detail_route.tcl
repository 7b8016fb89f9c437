# Detailed routing

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl

# Read the globally routed design with the kit's macros
set_thread_count $flow_threads
read_corner_views
read_def $::env(BUILD_DIR)/global_route/$design.def
read_guides $::env(BUILD_DIR)/global_route/$design.guide
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set reports $::env(BUILD_DIR)/detail_route
file mkdir $reports

# Route on Metal2 to Metal5
# Cell pins on Metal1 are reached from Metal2; TopMetal1 and TopMetal2 carry no signal.
set route_arguments [list -output_drc $reports/drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# Repair the antennas that the routes left, then route again
set antenna_cell sg13g2_antennanp
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antenna_$round.rpt]} {incr round} {
  puts "route: antenna repair round $round"
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
  connect_supplies
  detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/antenna.rpt
save_stage detail_route

# Count what the router left
set violations 0
if {[file exists $reports/drc.rpt]} {
  set stream [open $reports/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
utl::report "route: $violations router violations"

# Extract the routed layout for the ECO stage
# Extraction drops the router's patches from the wires in memory, and a later detailed_route in
# the same session stops on them (DRT-1010), so it runs here, after the database is written.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $reports/$design.spef
utl::report "route: parasitics written to $reports/$design.spef"
