# Electrical repair, detailed placement and placed timing

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

open_stage global_place
read_constraints $timing_mode
set_memory_lead
set_data_slew_target
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells $cell]
}

# Give each constant load a tie cell nearby
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]

# Buffer the ports
# buffer_ports leaves out the inputs under case analysis (test_mode, scan_en), whose nets
# then reach thousands of pins unrepaired, so those get their buffer here.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {[llength $loads] == 0 || [$bterm getName] in $clock_ports} continue
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$box yMax]] + 5.0}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
    -buffer_name input_[$bterm getName] -net_name [$bterm getName]_buffered
  puts "place: buffered input [$bterm getName]"
}

# Buffer long wires and repair slew, capacitance and fanout
# The mode holds the scan enable by case analysis, and repair_design leaves a constant net
# alone, so the case is lifted while it builds the enable's tree to every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Repair setup by sizing and pin swaps, with the clocks still ideal
# Buffering is left out: on this design it built chains of some fifty buffers in series,
# which legalization then stretched, and the repair ended 0.56 ns worse.
repair_timing -setup -skip_buffering
global_connect

# Legalize, then repair again what legalization moved
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffering
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
