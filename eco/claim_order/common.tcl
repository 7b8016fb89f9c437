# Procedures of the claim order ECO's patch stage and repair round
# Sourced after flow/lib/open.tcl and flow/lib/corners.tcl, with ::block and ::started set.

set claim_order_scripts [file dirname [info script]]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Report a step with the minutes since the start
proc step {text} {
  puts [format "eco: %s (%.1f min)" $text [expr {([clock seconds] - $::started) / 60.0}]]
}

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

# Print both corners' slack
proc report_slack {label} {
  foreach corner $::timing_corners {
    step [format "%s, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
  }
}

# Return whether a cell is fill
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}

# Report the half-perimeters of the signal nets that reach a set of cells
# Nets of more than 40 pins, such as resets and enables, are left out: their spread is the start's.
proc report_new_nets {label insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  set lengths {}
  dict for {name net} $nets {
    if {[llength [$net getITerms]] > 40} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend lengths [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  }
  set lengths [lsort -real $lengths]
  set count [llength $lengths]
  if {!$count} {
    error "eco: no net reaches the cells of $label"
  }
  step [format "%s, %d nets, half-perimeter sum %.0f um, median %.1f um, 90th percentile %.1f um, largest %.1f um" \
    $label $count [tcl::mathop::+ {*}$lengths] [lindex $lengths [expr {$count / 2}]] \
    [lindex $lengths [expr {$count * 9 / 10}]] [lindex $lengths end]]
}

# Return a net or an instance by name, or stop
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Return each signal net's pins, masters and places
proc net_pins {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Take the wires off the routed nets whose Metal1 or Metal2 crosses a new or resized cell
# reference is the routed database that the wires come from; the placement in memory is written for
# over_cells.py to compare. The nets are added to the list named by rerouted_name, and their count
# is returned.
proc unroute_over_cells {reports reference rerouted_name} {
  upvar $rerouted_name rerouted
  write_db $reports/placed.odb
  exec openroad -python -no_init -no_splash [file join $::claim_order_scripts over_cells.py] --start $reference \
    --placed $reports/placed.odb --out $reports/over_cells.txt >@ stdout 2>@ stderr
  file delete $reports/placed.odb
  set stream [open $reports/over_cells.txt]
  set crossing [split [string trim [read $stream]] \n]
  close $stream
  foreach name $crossing {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  return [llength $crossing]
}

# Keep the guides of the nets that keep their wires, and of the clock trunks
# The full global routing gives every net new guides. Detailed routing, where it mends a violation
# next to a kept wire, rips that wire up and routes it again inside the net's guides, so a kept net
# keeps the guides that its wires were routed in. The clock trunks lose their wires in each round
# (detailed routing cuts their kept wires of the non-default rule to pieces: clk_core from 41.8 to
# 10.9 um in run 215's first trial, with its guides kept), and are routed again inside the guides of
# the round's input: under the round's own global routes they came out longer (clock_junction_west_out
# from 1,081 to 1,348 um in run 214), which moved the macros' clock and opened hold misses at their
# BIST pins far from the change. save_guides records the guides of the named nets, with their pin
# counts; restore_guides puts them back after each global routing on every such net whose pins are
# unchanged, kept nets only while they still have their wires, and returns how many it restored.
proc save_guides {names trunks} {
  set ::kept_guides [dict create]
  foreach name [concat $names $trunks] {
    set net [$::block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::kept_guides $name [list [llength [$net getITerms]] $guides [expr {$name in $trunks}]]
  }
}
proc restore_guides {} {
  set restored 0
  dict for {name item} $::kept_guides {
    lassign $item pins guides trunk
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != $pins || ![llength $guides]} continue
    if {!$trunk && [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set box [odb::new_Rect $x0 $y0 $x1 $y1]
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      odb::delete_Rect $box
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr restored
  }
  return $restored
}

# Return the nets that the router's report names in its violations
proc violation_nets {report} {
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      lappend nets [string range $source 4 end]
    }
  }
  close $stream
  return [lsort -unique $nets]
}

# Route the nets without wires in a bounded number of passes, then the nets of what is left again
# The router stops after 20 passes; every net that a violation names then loses its wires and is
# routed again along its global route, for up to three rounds. The nets taken up are added to the
# list named by rerouted_name. The routed database is written to the reports folder before the
# antenna rounds.
proc route_changed {reports rerouted_name} {
  upvar $rerouted_name rerouted
  set arguments [list -output_drc $reports/drc.rpt -verbose 1 -droute_end_iter 20]
  detailed_route {*}$arguments
  step "detailed routing"
  for {set round 1} {$round <= 3} {incr round} {
    set nets [violation_nets $reports/drc.rpt]
    if {![llength $nets]} break
    foreach name $nets {
      set net [find_net $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$name ni $rerouted} {
        lappend rerouted $name
      }
    }
    detailed_route {*}$arguments
    step "[llength $nets] nets of the violations routed again, round $round"
  }
  write_db $reports/routed.odb
  repair_antenna_rounds $reports $arguments
}

# Repair antennas on the routed layout, for up to two rounds
# Every start gap holds fill, and the diodes need free sites (DPL-0036 in run 206): each round takes
# the fill out, lets repair_antennas place its diodes, and puts back under its own name, place and
# orientation the fill that no diode covers. The fill that diodes displace is added to
# ::antenna_displaced as name and master.
# With ::antenna_global_route set, the whole layout is routed globally again after the diodes go in:
# where the full global routing had left congestion, detailed routing refused the guides that
# repair_antennas left (DRT-0352 "Input route guides are congested", run 214's second round).
set antenna_displaced {}
set antenna_global_route 0
proc repair_antenna_rounds {reports arguments} {
  for {set round 1} {$round <= 2 && [check_antennas -report_file $reports/antenna_$round.rpt]} {incr round} {
    set fill {}
    set before [dict create]
    foreach inst [$::block getInsts] {
      if {[is_fill $inst]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
      } else {
        dict set before [$inst getName] 1
      }
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    set covered [dict create]
    foreach inst [$::block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
    set displaced [restore_fill $fill $covered]
    lappend ::antenna_displaced {*}$displaced
    connect_supplies
    if {$::antenna_global_route} {
      global_route -congestion_iterations 10 -allow_congestion
      if {[info exists ::kept_guides]} {
        step "antenna round $round, guides of [restore_guides] kept nets restored"
      }
    }
    detailed_route {*}$arguments
    step "antenna round $round, [dict size $covered] rows with diodes, [llength $displaced] fill cells displaced"
  }
  check_antennas -report_file $reports/antenna.rpt
}

# Put fill back under its own name, place and orientation where no covered span overlaps it
# fill holds name, master, x, y and orientation; covered maps a row's bottom to its spans. Returns
# the fill left out as name and master.
proc restore_fill {fill covered} {
  set displaced {}
  foreach item $fill {
    lassign $item name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set clear 1
    if {[dict exists $covered $y]} {
      foreach span [dict get $covered $y] {
        lassign $span low high
        if {$x + $width > $low && $x < $high} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    } else {
      lappend displaced [list $name $master]
    }
  }
  return $displaced
}

# Stop on what the router left
# The stage's database is written first, so that the violations can be looked at in it.
proc violation_count {report} {
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $violations
}
proc stop_on_violations {report} {
  set violations [violation_count $report]
  if {$violations > 0} {
    error "eco: detailed routing left $violations violations, see $report"
  }
  step "routing violations 0"
}

# Extract, write the SPEF and time the layout on it
# Extraction drops the router's patches from the wires in memory, so it follows the write.
proc extract_and_report {reports label} {
  global design
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $reports/$design.spef
  read_corner_spef $reports/$design.spef
  report_slack $label
  step [format "%s, %d slew, %d capacitance and %d fanout violations" $label \
    {*}[dict values [electrical_violations $reports/electrical.rpt]]]
  report_corner_timing $reports
  tee -file $reports/setup_worst.rpt -quiet {report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}
}
