# Global routing, electrical repair and antenna diodes

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl
source flow/lib/diodes.tcl

set stage $::env(BUILD_DIR)/global_route
set reports $stage
file mkdir $stage/routing_view
set_thread_count $flow_threads
read_corner_liberty
read_lef $tech_lef
read_lef $cell_lef

# Read the macros through a routing view
# The global router also blocks the layer above a macro's own obstructions, so the kit's Metal4
# obstructions would close Metal5 over every column, where the floorplan crosses it. The view
# is the kit's LEF without its Metal4 obstructions, and a Metal4 obstruction over each macro's
# outline stands in for them. Detailed routing reads the kit's LEF again, with the real shapes.
foreach master $macro_masters {
  set stream [open $kit/sg13g2_sram/lef/$master.lef]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set in_obstructions 0
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
      set skipping 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skipping [expr {$layer eq "Metal4"}]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set view $stage/routing_view/$master.lef
  set stream [open $view w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  read_lef $view
}
read_def $::env(BUILD_DIR)/cts/$design.def
set block [ord::get_db_block]
set stand_ins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend stand_ins [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "route: routing view of [llength $macro_masters] macro masters, [llength $stand_ins] Metal4 stand-ins"

# Keep one row in four of the supply vias over each turned macro
# Every Metal4 supply strip of a turned macro has a via stack to each TopMetal1 strap above it,
# and its Metal5 pads leave about half the column's height without a track that runs clear
# across. A route cannot step around a pad there, since every layer below Metal5 is closed, so
# detailed routing stalled near 1,100 shorts on Metal5. One row in four keeps each pin on the
# grid with far more cuts than the macros' current needs.
set via_rows_kept 4
set thinned 0
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set rows [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        lassign [$shape getViaXY] x y
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {"Metal5" ni [lmap part [$via getBoxes] {[$part getTechLayer] getName}]} continue
        dict lappend rows $y $shape
      }
    }
    set index 0
    foreach y [lsort -integer [dict keys $rows]] {
      if {$index % $via_rows_kept == 0} {
        incr kept [llength [dict get $rows $y]]
      } else {
        foreach shape [dict get $rows $y] {
          odb::dbSBox_destroy $shape
          incr thinned
        }
      }
      incr index
    }
  }
}
puts "route: kept $kept supply vias over the turned macros, removed $thinned"
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

set ::clock_tree_built 1
read_flow_constraints
set_data_slew_target
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set_flow_dont_use

# Diodes beside the macros' pins and the gates that the macros drive, legalized before routing
macro_pin_diodes
detailed_placement
connect_supplies
check_placement

# Derate the routing capacity by layer
# Crowded Metal2 slows detailed routing most, so global routing leaves it the most room. Metal5
# carries every route across the macros and is kept nearly whole.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Return the total overflow that a global routing log reports last
proc route_overflow {log} {
  set stream [open $log]
  set total ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
      set total $overflow
    }
  }
  close $stream
  if {$total eq ""} {
    error "route: no congestion report in $log"
  }
  return $total
}

# Route
pin_access
tee -file $reports/global_route.log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt]
estimate_parasitics -placement
puts "route: overflow [route_overflow $reports/global_route.log] after global routing"
foreach corner $timing_corners {
  puts [format "timing: global route, placement estimate, %s corner setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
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

# Give the routing layers the measured wire values, scaled to the global routes
# With the technology LEF's layer values the global routes' parasitics read run 107's worst
# slack 1.5 ns kind of the extraction (-1.229 against -2.705 ns). The measured 0.16 fF and
# 2.5 ohm per um apply to detailed routes, which ran 6.25 m there where the global routes ran
# 8.09 m, so they are scaled by 0.77. The estimate then read -2.279 ns and a TNS of -958 ns
# against the extraction's -1,031 ns; unscaled, -3.409 and -2,257 ns. Each corner then takes its
# own RC.
foreach corner $timing_corners {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_layer_rc -corner $corner -layer $layer -resistance 1.93e-3 -capacitance [expr {1.24e-4 * $rc_scale($corner)}]
  }
}

# Repair slew, capacitance, fanout and setup on the global routes
# The margins stand for the worst path that the estimate reads kind. Buffer removal is left out:
# run 102's repair on the incremental routes, which had it, stopped with GRT-0228, and the cause
# was not found. Without it the repair ran through (run 110).
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts [format "timing: global route, routed estimate, %s corner setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
puts [format "route: before repair, %d slew, %d capacitance and %d fanout violations" \
  {*}[dict values [electrical_violations $reports/electrical_before.rpt]]]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
macro_pin_diodes
detailed_placement
connect_supplies
tee -file $reports/global_route_repair.log [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/congestion_repair.rpt]
estimate_parasitics -global_routing
puts [format "route: after repair, %d slew, %d capacitance and %d fanout violations" \
  {*}[dict values [electrical_violations $reports/electrical_after.rpt]]]
foreach corner $timing_corners {
  puts [format "timing: global route, repaired, %s corner setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}

# Protect long nets with diodes
set antenna_cell sg13g2_antennanp
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

# Judge the routes before detailed routing
# A run that overflows stops here, because detailed routing would not converge on it.
set overflow [route_overflow $reports/global_route_repair.log]
puts "route: overflow $overflow after repair"
if {$overflow > 0} {
  write_db $reports/overflow.odb
  error "route: global routing overflows by $overflow, see $reports/congestion_repair.rpt and $reports/overflow.odb"
}
estimate_parasitics -global_routing
report_corner_timing $reports

# Write the routes for detailed routing, without the stand-ins
# The database keeps the routing view; the DEF and the guides go on to detailed routing.
foreach obstruction $stand_ins {
  odb::dbObstruction_destroy $obstruction
}
write_def $stage/$design.def
write_guides $stage/$design.guide
save_stage global_route
