# Quail-LSC ECO on the routed database

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl

open_corner_stage detail_route
set ::clock_tree_built 1
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set_flow_dont_use
set reports $::env(BUILD_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]

# Time the routed layout on its extracted parasitics
foreach corner $timing_corners {
  read_spef -corner $corner $::env(BUILD_DIR)/detail_route/$design.spef
}
foreach corner $timing_corners {
  puts [format "eco: routed, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
}
report_corner_timing $reports

# Decide what to repair
# Sizing on the routed layout gains a tenth of a nanosecond or so, so setup is repaired here
# only when it is within 0.3 ns of closure. A larger miss goes back to placement or the RTL.
set hold_violating [expr {min([corner_slack slow min], [corner_slack fast min]) < 0.0}]
set setup_slack [corner_slack slow max]
set setup_violating [expr {$setup_slack < 0.0 && $setup_slack > -0.3}]
if {$setup_slack <= -0.3} {
  puts [format "eco: setup %.3f ns is beyond what an ECO can repair, left as it is" $setup_slack]
}

# Return each signal net's pins, masters and places
proc net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Repair on the routed layout
# Nets whose pins changed lose their wires and are routed again through incremental global
# routes, which need a global routing of this session first. Setup is repaired by sizing alone.
# The trunk nets lose theirs too: detailed routing reads back their wires of the non-default
# rule wrongly, and run 106's ECO left all four open (clk_core's Metal4 from its pin written as
# a single point) where the detailed routing stage had them whole.
if {$setup_violating || $hold_violating} {
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  tee -file $reports/global_route.log -quiet {global_route -congestion_iterations 10 -allow_congestion}
  global_route -start_incremental
  if {$setup_violating} {
    repair_timing -setup -setup_margin 0.0 -skip_buffering -skip_pin_swap -skip_gate_cloning
  }
  if {$hold_violating} {
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
  }

  # Legalize the new and resized cells alone
  set locked {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed_cells
    }
  }
  puts "eco: $changed_cells cells added or resized"
  detailed_placement
  set after [net_pins]
  set rerouted 0
  dict for {name pins} $after {
    set net [$block findNet $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && [$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  puts "eco: $rerouted nets changed, routing them again"
  set route_arguments [list -output_drc $reports/drc.rpt -verbose 1]
  detailed_route {*}$route_arguments
  set antenna_cell sg13g2_antennanp
  for {set round 1} {$round <= 2 && [check_antennas -report_file $reports/antenna_$round.rpt]} {incr round} {
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    connect_supplies
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $reports/antenna.rpt
} else {
  puts "eco: no violation on the routed layout, nothing changed"
}
save_stage eco
