# Quail-LSC ECO on the routed database

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl

open_corner_stage detail_route
set ::clock_tree_built 1
read_flow_constraints
set_routed_wire_rc
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set_flow_dont_use
set reports $::env(BUILD_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]

# Time the routed layout on extracted parasitics
proc extract_routed {spef} {
  global timing_corners
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 nominal
extract_routed $reports/routed.spef
foreach corner $timing_corners {
  puts [format "eco: routed, %s corner setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}

# Return each signal net's pins and their places
proc net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Repair what routing left, then route the changed nets again
# Only nets whose pins changed or moved lose their wires. The hold margin is smaller than the
# tree stage's, because these figures already rest on extracted parasitics.
set setup_violating [expr {[corner_slack slow max] < 0.0}]
set hold_violating [expr {min([corner_slack slow min], [corner_slack fast min]) < 0.0}]
if {$setup_violating || $hold_violating} {
  set before [net_pins]
  global_route -start_incremental
  if {$setup_violating} {
    repair_timing -setup -setup_margin 0.0 -skip_buffering
  }
  if {$hold_violating} {
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
  }
  detailed_placement
  set after [net_pins]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "eco: $rerouted nets changed, routing them again"
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set antenna_cell sg13g2_antennanp
  if {[check_antennas]} {
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    global_connect
    detailed_route -output_drc $reports/drc.rpt -verbose 1
  }
  check_antennas -report_file $reports/antenna.rpt
  extract_routed $reports/routed.spef
} else {
  puts "eco: no violations on the routed layout, nothing changed"
}
save_stage eco
report_corner_timing $reports
