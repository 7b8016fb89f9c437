# Quail-LSC ECO on the routed database
#
# The stage reads the database and parasitics of the stage that ECO_FROM names (detailed routing by
# default) and saves its own under ECO_TO (eco by default). The ECO round stage runs it once more on
# the ECO's database and extraction: the first round repairs the nets that it rebuilds on placement
# estimates, and the second repairs what their routes then show.

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/lib/diodes.tcl

set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "detail_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
open_corner_stage $eco_from
set ::clock_tree_built 1
read_flow_constraints
set_data_slew_target
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set_flow_dont_use
set reports $::env(BUILD_DIR)/$eco_to
file mkdir $reports
set block [ord::get_db_block]

# Return the slew, capacitance and fanout violations that the checks list
proc electrical_violations {log} {
  tee -file $log -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {$kind ne "" && [string match {*(VIOLATED)*} $line]} {
      dict incr counts $kind
    }
  }
  close $stream
  return $counts
}

# Time the routed layout on its extracted parasitics
read_corner_spef $::env(BUILD_DIR)/$eco_from/$design.spef
foreach corner $timing_corners {
  puts [format "eco: routed, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
}
set electrical [dict values [electrical_violations $reports/electrical_routed.rpt]]
puts [format "eco: routed, %d slew, %d capacitance and %d fanout violations" {*}$electrical]
report_corner_timing $reports

# Decide what to repair
set hold_violating [expr {min([corner_slack slow min], [corner_slack fast min]) < 0.0}]
set setup_violating [expr {[corner_slack slow max] < $eco_setup_target}]
set design_violating [expr {[tcl::mathop::+ {*}$electrical] > 0}]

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

# Return the middle of a pin's shape in um
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Repair on the routed layout
# Nets whose pins changed lose their wires and are routed again through incremental global
# routes, which need a global routing of this session first. The trunk nets lose theirs too:
# detailed routing reads back their wires of the non-default rule wrongly, and run 106's ECO
# left all four open (clk_core's Metal4 from its pin written as a single point) where the
# detailed routing stage had them whole.
if {$setup_violating || $hold_violating || $design_violating} {
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  tee -file $reports/global_route.log -quiet {global_route -congestion_iterations 10 -allow_congestion}
  global_route -start_incremental

  # Buffer the macro outputs that drive long wires at their pins
  # Repair buffers long nets near their loads, which left run 112's register-file outputs
  # driving up to 85 fF of wire against the macro's 64 fF at sign-off.
  set macro_output_cap 0.045
  set output_buffers 0
  foreach pin [get_pins -filter "direction == output" *.macro/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    tee -variable net_report -quiet [list report_net -digits 4 [get_full_name $net]]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_report -> capacitance]} {
      error "eco: no capacitance in the report of [get_full_name $net]"
    }
    if {$capacitance <= $macro_output_cap} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [pin_centre [sta::sta_to_db_pin $pin]] \
      -buffer_name macro_output_$output_buffers -net_name macro_output_${output_buffers}_stub
    incr output_buffers
  }
  puts "eco: $output_buffers macro outputs buffered at their pins"

  # Buffer the macros' slow inputs at their pins
  # A macro input allows 0.6 ns, and drivers that stand far off gave run 107's A_DIN 0.99 ns
  # at sign-off. repair_design alone left 20 such pins: it times the nets that it makes on
  # estimates until they are routed. A buffer at the pin leaves only a stub to the macro. Every
  # macro input of a net with one slow pin is buffered, since the buffers' load slows the pins
  # left on the net (one BIST data pin left beside seven buffers reached 0.65 ns in a trial on
  # run 112's routes). The stub takes the buffer's name with a suffix, since Yosys refuses a
  # netlist in which a net and an instance share a name.
  set macro_input_slew 0.35
  set slow_nets [dict create]
  foreach pin [get_pins -filter "direction == input" *.macro/*] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $macro_input_slew} {
      set net [get_nets -of_objects $pin]
      dict set slow_nets [get_full_name $net] $net
    }
  }
  set macro_pins {}
  foreach net [dict values $slow_nets] {
    foreach pin [get_pins -filter "direction == input" -of_objects $net] {
      if {[string match *.macro/* [get_full_name $pin]]} {
        lappend macro_pins $pin
      }
    }
  }
  set pin_buffers 0
  foreach pin $macro_pins {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [pin_centre [sta::sta_to_db_pin $pin]] \
      -buffer_name macro_input_$pin_buffers -net_name macro_input_${pin_buffers}_out
    incr pin_buffers
  }
  puts "eco: $pin_buffers macro inputs buffered at their pins"

  # Repair slew, capacitance and fanout with a margin
  # The margin covers the nets that this session rebuilds and times on estimates until they are routed.
  repair_design -slew_margin 15 -cap_margin 15

  # Repair setup by sizing, then by buffering and cloning where sizing falls short
  # Buffer removal is left out: run 102's repair on incremental routes, which had it, stopped
  # with GRT-0228, and the cause was not found. Without it the repair ran through (run 110).
  if {$setup_violating} {
    repair_timing -setup -setup_margin $eco_setup_target -skip_buffering -skip_pin_swap -skip_gate_cloning
    puts [format "eco: sized, slow corner setup WNS %.3f ns" [corner_slack slow max]]
  }
  if {$setup_violating && [corner_slack slow max] < $eco_setup_target} {
    repair_timing -setup -setup_margin $eco_setup_target -skip_buffer_removal
    puts [format "eco: buffered, slow corner setup WNS %.3f ns" [corner_slack slow max]]
  }
  # Repair hold with room for the change that routing brings
  # With 30 ps, run 113's own extraction after routing read -0.021 ns and sign-off -0.0015 ns.
  set eco_hold_margin 0.06
  if {$hold_violating} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
  }

  # Repair the design rules once more on estimates
  # A net that this session makes has no parasitics until it is routed. In run 113 the first
  # repair put an sg13g2_buf_1 in front of a BIST address net of about 1 mm, for the fanout of
  # its antenna diodes, which sign-off does not count, and it drove 503 fF at sign-off. Every
  # net is estimated from placement here, so that new nets are seen with their wire.
  estimate_parasitics -placement
  repair_design -slew_margin 15 -cap_margin 15

  # Diodes for the macro pins and gates that the buffers and repairs put on new nets
  macro_pin_diodes
  connect_supplies

  # Legalize the new and resized cells alone
  # The unchanged cells stay locked in the saved database, so that a second round finds the cells
  # of the first locked: a cell that this round resizes is then freed for legalization.
  set locked {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED LOCKED}} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      if {$status eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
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
  save_stage $eco_to

  # Time the changed layout on its own extraction
  # Extraction drops the router's patches from the wires in memory, so it follows the write.
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $reports/$design.spef
  read_corner_spef $reports/$design.spef
  foreach corner $timing_corners {
    puts [format "eco: after repair, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
      [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
  }
  puts [format "eco: after repair, %d slew, %d capacitance and %d fanout violations" \
    {*}[dict values [electrical_violations $reports/electrical_repaired.rpt]]]
  report_corner_timing $reports
} else {
  puts "eco: no violation on the routed layout, nothing changed"
  save_stage $eco_to
}
