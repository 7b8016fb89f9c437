# Antenna ECO on the routed database
#
# check_antennas reads a net as the technology LEF does, and the kit's rule reads the GDS. Two gaps
# stay between them:
# - A pin's ratio just under the limit of 200 reads a little higher in the GDS, where wire ends and
#   via landings add metal: two nets that check_antennas read at 199.79 and 199.85 read 200.7 and
#   200.6 in run 219's GDS.
# - At a macro input check_antennas counts only the metal outside the macro. The SRAM's own wire,
#   which its LEF gives as the pin's ANTENNAMAXAREACAR (up to 82 of the 200), comes on top.
# repair_antennas ignores -ratio_margin once the nets are routed, so it repairs neither.
#
# This stage reads each input pin's cumulative ratio the way the kit's rule does: the ratio at the
# highest metal layer that no diffusion joins yet, and at a macro input the SRAM's own wire added.
# Every pin at or above 95% of a limit is repaired: a macro input gets a buffer at its pin, so that
# only a short stub from a driver's diffusion meets the SRAM's wire, and any other gate gets an
# sg13g2_antennanp beside it. The changed nets are routed again, and the reading repeats, up to three
# rounds. What is left at or above 95% is listed in the stage's report.
#
# Only nets that could reach the margin are read pin by pin (check_antennas -net takes some 50 ms a
# net): a net is read when its routed length on each layer, at the layer's width, over the smallest
# gate area on it, plus the SRAM's own wire, reaches 85% of the limit. The length is the router's
# centre-line length, without the wire ends and via landings, which added about 1% to the
# ratio of the nets above; 85% leaves room for that.

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/lib/diodes.tcl
source flow/lib/antennas.tcl

set eco_from eco_round
set eco_to antenna_eco
open_corner_stage $eco_from
set ::clock_tree_built 1
read_flow_constraints
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set reports $::env(BUILD_DIR)/$eco_to
file mkdir $reports
set block [ord::get_db_block]

set antenna_rounds 3

set models [antenna_pin_models]
set flagged [antenna_flagged $models 0]
set buffers 0
set diodes 0
if {[llength $flagged] > 0} {
  tee -file $reports/global_route.log -quiet {global_route -congestion_iterations 10 -allow_congestion}
}
for {set round 1} {$round <= $antenna_rounds && [llength $flagged] > 0} {incr round} {
  global_route -start_incremental
  set before [antenna_net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set diode_master [[ord::get_db] findMaster $diode_master_name]
  set sta_pins [dict create]
  foreach sta_pin [get_pins -filter "direction == input" *.macro/*] {
    dict set sta_pins [sta::sta_to_db_pin $sta_pin] $sta_pin
  }
  foreach pin $flagged {
    lassign $pin iterm net metal layer via
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      # A buffer at the macro's pin: the long net then ends at the buffer's gate
      if {![dict exists $sta_pins $iterm]} {
        error "antenna: no timing pin for $name"
      }
      set sta_pin [dict get $sta_pins $iterm]
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
        -location $location -buffer_name antenna_input_$buffers -net_name antenna_input_${buffers}_out
      puts [format "antenna: %s at %.1f on %s, buffered at its pin" $name $metal $layer]
      incr buffers
    } else {
      # A diode beside the gate
      lassign [diode_pin_centre $iterm] x y
      antenna_diode_add $net [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
      puts [format "antenna: %s at %.1f on %s (via %.2f), diode beside it" $name $metal $layer $via]
      incr diodes
    }
  }
  connect_supplies

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again, and the trunk nets
  # Detailed routing reads back the wires of the trunks' non-default rule wrongly: a first try of this
  # stage left clk_core's wire without a start at a pin. The ECO stage routes them again for the
  # same reason.
  set after [antenna_net_pins]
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
  puts "antenna: round $round, $rerouted nets changed, routing them again"
  set route_arguments [list -output_drc $reports/drc.rpt -verbose 1]
  detailed_route {*}$route_arguments
  set flagged [antenna_flagged $models $round]
}
puts "antenna: $buffers macro inputs buffered and $diodes diodes added"

# The repair that the other routing stages run, for what check_antennas itself finds on the nets
# routed here; the ECO round's database passed it
set rounds_run [expr {$round - 1}]
if {$rounds_run > 0} {
  set antenna_cell sg13g2_antennanp
  for {set repair 1} {$repair <= 2 && [check_antennas -report_file $reports/antenna_$repair.rpt]} {incr repair} {
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    connect_supplies
    detailed_route -output_drc $reports/drc.rpt -verbose 1
  }
  if {$repair > 1} {
    set flagged [antenna_flagged $models final]
  }
}
check_antennas -report_file $reports/antenna.rpt
set left [llength $flagged]
puts "antenna: $left pins left at or above [expr {round(100 * $antenna_margin)}]% of a limit, see $reports/round_*.rpt"
save_stage $eco_to

# Time the changed layout on its own extraction
# Extraction drops the router's patches from the wires in memory, so it follows the write.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $reports/$design.spef
read_corner_spef $reports/$design.spef
foreach corner $timing_corners {
  puts [format "antenna: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
}
report_corner_timing $reports
