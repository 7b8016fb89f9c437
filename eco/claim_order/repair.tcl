# Claim order ECO: repair round on the routed layout
#
# Times the routed layout of the patch stage (eco.tcl) on its own extraction. Where setup, hold or
# the electrical limits fail, or the patch stage left routing violations, it repairs the changed
# paths by sizing and buffering alone, places what changed among the locked start, routes the
# changed nets and the violations' nets again, and times the result on a new extraction. Only the
# cells that the ECO added or resized, and the cells on their nets, may change: every other cell and
# net is held, so that the start keeps its places and wires. Where nothing fails, the routed layout
# passes through unchanged. Writes the stage's database, from which fill, GDS and views follow.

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
if {$setup_slack >= 0 && $hold_slack >= 0 && [tcl::mathfunc::max {*}$failing] == 0 && ![llength $left_nets]} {
  step "repair, nothing fails: the routed layout passes unchanged"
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
# Pin swaps, clones and split loads would connect pins to held nets, which the database refuses.
foreach object $held {
  $object setDoNotTouch 1
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $round_setup_margin -sequence "sizeup,buffer" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
foreach object $held {
  $object setDoNotTouch 0
}
report_slack "repair, repaired on the extraction and estimates"

# Place what repair added or resized among the locked start
# A cell of the start keeps its place: resized, it keeps its new size only if the fill beside it
# makes room, else it goes back to its old size. Added cells, and resized cells that the ECO
# added, are legalized after every fill cell is taken out; fill that no cell then covers goes back
# under its own name, place and orientation.
set moving {}
set resized_start {}
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  if {![dict exists $masters $name]} {
    lappend moving $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $is_new $name]} {
      lappend moving $inst
    } else {
      lappend resized_start $inst
    }
  }
}
set fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
# A resized start cell must also stay inside its row: one that grew past a row's end failed the
# placement check (run 214).
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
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
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    incr reverted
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
step "repair, [llength $moving] cells placed, [llength $resized_start] start cells resized in place of which $reverted went back, [llength $displaced] fill cells displaced"

# Route the nets whose pins changed or moved again
# The trunk nets lose their wires too, as in the patch stage: detailed routing reads back their wires
# of the non-default rule wrongly, and kept, clk_core's came out of this round's routing in pieces
# that reached neither of its pins (its extraction had no connection, run 214).
set rerouted {}
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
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
global_route -congestion_iterations 10 -allow_congestion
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

# Time the repaired layout on its own extraction
extract_and_report $reports "repair, routed again"
