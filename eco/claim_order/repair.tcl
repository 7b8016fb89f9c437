# Claim order ECO: repair round on the routed layout
#
# Times the routed layout of the stage before (the patch stage, eco.tcl, or the round before) on its
# own extraction. Where setup or hold fails, or routing violations are left, it repairs the changed
# paths by sizing and buffering alone, places what changed among the locked start, routes the
# changed nets and the violations' nets again, and times the result on a new extraction. Only the
# cells that the ECO added or resized, and the cells on their nets, may change: every other cell and
# net is held, so that the start keeps its places and wires. Where setup, hold and routing pass, the
# routed layout passes through unchanged. Writes the stage's database, from which the next round or
# fill, GDS and views follow.

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl
source [file dirname [info script]]/common.tcl

set routed $::env(CLAIM_ORDER_ROUTED)
set reports $::env(BUILD_DIR)/eco
file mkdir $reports
set_thread_count $flow_threads
read_corner_views
read_db $routed/$design.odb
set ::clock_tree_built 1
read_flow_constraints
set_data_slew_target
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set_flow_dont_use
set block [ord::get_db_block]
set started [clock seconds]

# The patch stage's lists, which this stage extends
foreach name {rerouted_nets displaced_fill} {
  file copy -force $routed/$name.txt $reports/$name.txt
}

# Time the routed layout on the patch stage's extraction
file copy -force $routed/$design.spef $reports/routed.spef
read_corner_spef $reports/routed.spef
report_slack "repair, routed"
set failing [dict values [electrical_violations $reports/electrical_routed.rpt]]
set setup_slack [corner_slack slow max]
set hold_slack [tcl::mathfunc::min {*}[lmap corner $timing_corners {corner_slack $corner min}]]
set left_nets [violation_nets $routed/drc.rpt]
step "repair, [violation_count $routed/drc.rpt] routing violations of the routed layout on [llength $left_nets] nets"
# The slew, capacitance and fanout counts are against the flow's repair target (0.75 ns of slew on
# data nets), not sign-off's limits, and release 1.1 itself ends with 17 slew and 2 fanout misses on
# it (the memory trunks' drivers among them), so they are reported and do not hold a layout back.
step [format "repair, routed, %d slew, %d capacitance and %d fanout violations at the flow's targets" {*}$failing]
if {$setup_slack >= 0 && $hold_slack >= 0 && ![llength $left_nets]} {
  step "repair, setup, hold and routing pass: the routed layout passes unchanged"
  save_stage eco
  file copy -force $routed/$design.spef $reports/$design.spef
  file copy -force $routed/drc.rpt $reports/drc.rpt
  report_corner_timing $reports
  exit
}

# The cells that may change: those that the ECO added or resized, and every cell on their nets and
# on the nets that the patch stage routed again (the start nets that cross new cells among them, on
# which the routed layout can miss hold). Only cells that the ECO added may move; a start cell keeps
# its place. Clock and supply nets stay held, and so does every cell that no such net reaches.
exec openroad -python -no_init -no_splash [file dirname [info script]]/new_cells.py --start $::env(CLAIM_ORDER_START) \
  --db $routed/$design.odb --out $reports/new_cells.txt >@ stdout 2>@ stderr
set stream [open $reports/new_cells.txt]
set new_names {}
set is_new [dict create]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line " "] name kind
  lappend new_names $name
  if {$kind eq "added"} {
    dict set is_new $name 1
  }
}
close $stream
set free_cells [dict create]
set free_nets [dict create]
foreach name $new_names {
  set inst [find_inst $name]
  dict set free_cells $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    dict set free_nets [$net getName] 1
    foreach other [$net getITerms] {
      dict set free_cells [[$other getInst] getName] 1
    }
  }
}
set stream [open $routed/rerouted_nets.txt]
set patch_rerouted [split [string trim [read $stream]] \n]
close $stream
foreach name $patch_rerouted {
  set net [find_net $name]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  dict set free_nets $name 1
  foreach other [$net getITerms] {
    dict set free_cells [[$other getInst] getName] 1
  }
}
# The data paths that miss hold on the routed layout are free as well: the change reaches them
# through the clock (the new leaf buffers load their parents) or through their rerouted wires, and
# with them held the hold repair could not reach a scan link that read -0.009 ns at the fast corner
# (run 213). Every cell on such a net is free, as on the others: with only the path's own cells free,
# the hold repair stopped on a driver whose other loads were held (RSZ-3009, run 214's second round).
foreach corner $timing_corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      dict set free_nets [$net getName] 1
      foreach other [$net getITerms] {
        dict set free_cells [[$other getInst] getName] 1
      }
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![is_fill $inst]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    lappend held $net
  }
}
step "repair, [dict size $free_cells] cells on [dict size $free_nets] nets free, [llength $held] cells and nets held"

set start_pins [net_pins]

# Estimates beneath the extraction
# The placement's estimates go in first and the extraction is read over them, so that the extraction
# times every routed net while the nets that repair makes or splits are estimated on their places.
# With the extraction alone the resizer could not buffer (RSZ-0075 on the arbiters' drivers, run
# 212); with both it buffered and ended at -0.354 ns on them (run 213's probe). The global routes'
# estimates did as well in the probe, but with the patch stage's rerouted nets free the electrical
# repair stopped on one of them whose global route did not reach all its pins (RSZ-0074, run 213).
#
# The estimates are scaled to what the router lays beside the crossbar: on the patch stage's routed
# layout, the extraction gave the change's 872 estimated signal nets 1.36 times the wire capacitance
# that the placement's estimates gave them (17.806 against 13.113 pF; the arbiters' nets 1.40, a
# net's median 1.30, its 90th percentile 1.57; run 215's calibration, at the slow corner). A round
# that repaired on the unscaled estimates read +0.017 ns on them and -0.785 ns on its extraction
# (run 214). The scale applies only to the nets that repair makes or changes: the extraction read
# over the estimates times every other net. Resistance takes the same scale, for the length.
set round_rc_scale 1.4
foreach corner $timing_corners {
  set_wire_rc -signal -corner $corner -resistance [expr {2.5e-3 * $round_rc_scale}] \
    -capacitance [expr {1.6e-4 * $rc_scale($corner) * $round_rc_scale}]
}
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner [file rootname $reports/routed.spef]_$corner.spef
}
report_slack "repair, extraction read over the placement's estimates"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extraction, by sizing and buffering alone
# The round aims at the flow's margin for estimates against extraction, not at the ECO's target: the
# nets that repair makes are estimated on their places, and run 214's first round, repaired to
# +0.017 ns on the extraction and estimates, read -0.931 ns on its own extraction.
set round_setup_margin $route_setup_margin
# Rounds after the first size cells in place and add none
# In run 215 a second full round on the first's layout (-0.205 ns) read -0.970 ns: the new cells
# that it resized were legalized again among the dense rows, moved up to 53 um, and two of their
# nets came out of detailed routing at 3.5 and 4 times their half-perimeter. A later round
# (CLAIM_ORDER_ROUND above 1) therefore only sizes: every resized cell, new or of the start, keeps
# its place and its new size only where the fill beside it makes room, no cell is added, and the
# nets that it routes again keep their pins' places. On run 215's first round it read -0.258 ns and
# -0.004 ns of hold, no better, so make runs one round (layout.mk).
set in_place [expr {[info exists ::env(CLAIM_ORDER_ROUND)] && $::env(CLAIM_ORDER_ROUND) > 1}]
step [expr {$in_place ? "repair, round $::env(CLAIM_ORDER_ROUND): sizing in place" : "repair, first round: sizing and buffering"}]
# A start cell keeps its place: resized, it keeps its new size only if the fill beside it makes room
# and it stays inside its row (one that grew past a row's end failed the placement check, run 214),
# else it goes back to its old size. The cells that go back are held, and repair runs again around
# them, for up to three passes: in run 215's round 37 of 119 resized start cells went back after
# the one repair, on paths that repair had counted as mended.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
proc start_clashes {resized_start segments} {
  set spans [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set clashes {}
  foreach inst $resized_start {
    set box [$inst getBBox]
    set clash 1
    foreach segment [expr {[dict exists $segments [$box yMin]] ? [dict get $segments [$box yMin]] : {}}] {
      lassign $segment low high
      if {[$box xMin] >= $low && [$box xMax] <= $high} {
        set clash 0
      }
    }
    foreach span [dict get $spans [$box yMin]] {
      lassign $span low high other
      if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      lappend clashes $inst
    }
  }
  return $clashes
}
set reverted 0
for {set pass 1} {1} {incr pass} {
  # Pin swaps, clones and split loads would connect pins to held nets, which the database refuses.
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {$in_place} {
    # Sizing alone calls the global router's callback for each resized cell's nets, which stopped
    # the round (signal 11 in GlobalRouter::addDirtyNet, run 215) while the router held no routes
    # in the same OpenROAD run: the layout is routed globally first.
    if {$pass == 1} {
      global_route -congestion_iterations 10 -allow_congestion
    }
    repair_timing -setup -setup_margin $round_setup_margin -sequence "sizeup" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  } else {
    if {$pass == 1} {
      repair_design -slew_margin 15 -cap_margin 15
    }
    repair_timing -setup -setup_margin $round_setup_margin -sequence "sizeup,buffer" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  report_slack "repair, pass $pass, repaired on the extraction and estimates"

  # Cells that repair added, and in the first round cells that the ECO added and repair resized,
  # are placed below; the cells resized in place are checked here.
  set moving {}
  set resized_start {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {![dict exists $masters $name]} {
      lappend moving $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      if {[dict exists $is_new $name] && !$in_place} {
        lappend moving $inst
      } else {
        lappend resized_start $inst
      }
    }
  }
  set clashes [start_clashes $resized_start $segments]
  foreach inst $clashes {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    lappend held $inst
  }
  incr reverted [llength $clashes]
  set resized_start [lmap inst $resized_start {expr {$inst in $clashes ? [continue] : $inst}}]
  step "repair, pass $pass, [llength $resized_start] cells resized in place, [llength $clashes] went back to their size"
  if {![llength $clashes] || $pass == 3} break
}
report_slack "repair, repaired on the extraction and estimates"

# Place what repair added or resized among the locked start
# Added cells, and resized cells that the ECO added, are legalized after every fill cell is taken
# out; fill that no cell then covers goes back under its own name, place and orientation.
set fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set is_moving [dict create]
foreach inst $moving {
  dict set is_moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $moving]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set covered [dict create]
foreach inst [concat $moving $resized_start] {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced [restore_fill $fill $covered]
set stream [open $reports/displaced_fill.txt a]
foreach item $displaced {
  puts $stream [join $item " "]
}
close $stream
connect_supplies
check_placement -verbose
step "repair, [llength $moving] cells placed, [llength $resized_start] cells resized in place and $reverted back to their size, [llength $displaced] fill cells displaced"

# Route the nets whose pins changed or moved again
# The trunk nets lose their wires too, as in the patch stage: detailed routing cuts their kept wires
# of the non-default rule to pieces (clk_core's extraction had no connection in run 214; with their
# guides kept, clk_core went from 41.8 to 10.9 um and every trunk lost a part in run 215's first
# trial). They are routed again inside their guides of the round's input (see below).
set rerouted {}
set trunks {}
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunks $name
  }
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins && [$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}

# The nets of the patch stage's routing violations lose their wires too
# Taking the wires off every net that the patch stage routed as well did not help the router: on
# run 212's layout its passes went from 11,099 violations to 8,430 and 8,612 (run 213), against
# 11,326, 5,605 and 5,468 with the changed nets alone (run 212).
foreach name $left_nets {
  if {$name in $rerouted} continue
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}

# The routed nets whose Metal1 or Metal2 crosses a cell that this round added or resized lose their
# wires too, as in the patch stage
unroute_over_cells $reports $routed/$design.odb rerouted

# Global routes of the whole layout, whose guides lead the nets without wires
# The incremental global router's maze routing ran over 20 minutes on one thread without ending in a
# trial of run 213, as with the flow's layer adjustments in run 209; the full global routing is
# bounded by its congestion iterations. Only the nets without wires are routed in detail.
# Every net that keeps its wires keeps its guides too, and the trunks take their guides of the
# round's input (common.tcl's save_guides), so that detailed routing routes them where they ran.
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend kept [$net getName]
}
save_guides $kept $trunks
set stream [open $reports/trunks.txt w]
puts $stream [join $trunks \n]
close $stream
global_route -congestion_iterations 10 -allow_congestion
step "repair, guides of [restore_guides] kept nets and clock trunks restored"
set antenna_global_route 1
step "repair, [llength $rerouted] nets changed or crossing changed cells, routing them again"
route_changed $reports rerouted
set stream [open $reports/rerouted_nets.txt w]
puts $stream [join [lsort -unique [concat $patch_rerouted $rerouted]] \n]
close $stream
set stream [open $reports/displaced_fill.txt a]
foreach item $::antenna_displaced {
  puts $stream [join $item " "]
}
close $stream
save_stage eco
stop_on_violations $reports/drc.rpt

# Compare the clock trunks' routed lengths with the round's input, and stop on a trunk in pieces
exec openroad -python -no_init -no_splash [file dirname [info script]]/trunk_wires.py --before $routed/$design.odb \
  --after $::env(BUILD_DIR)/eco/$design.odb --nets $reports/trunks.txt --report $reports/trunks.rpt >@ stdout 2>@ stderr

# Time the repaired layout on its own extraction
extract_and_report $reports "repair, routed again"
