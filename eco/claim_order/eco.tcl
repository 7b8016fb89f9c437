# Claim order ECO on the routed database

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/corners.tcl
source [file dirname [info script]]/common.tcl
source $::env(CLAIM_ORDER_PLAN)

set reports $::env(BUILD_DIR)/eco
file mkdir $reports
set_thread_count $flow_threads
read_corner_views
read_db $::env(CLAIM_ORDER_START)
set ::clock_tree_built 1
read_flow_constraints
set_data_slew_target
set_wire_parasitics
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
set_flow_dont_use
set block [ord::get_db_block]
set started [clock seconds]

# Return the middle of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connect a pin to a net, or to a tie cell of its own for a constant
# Each constant pin gets its own tie cell beside it, as the flow gave every register one.
set tie_cells {}
proc connect_pin {inst pin target} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  if {$target in {1'b0 1'b1}} {
    set master [expr {$target eq "1'b1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {$target eq "1'b1" ? "L_HI" : "L_LO"}]
    set name "[$inst getName]_tie_$pin"
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    [$tie findITerm $output] connect $net
    lappend ::tie_cells $tie
  } else {
    set net [find_net $target]
  }
  $iterm connect $net
}

# Keep resized cells in place where the fill beside them makes room
# A resized cell that would overlap another cell moves to a run of fill if it is new, and goes
# back to its start size if it is a start cell, so that no start cell moves.
set displaced_fill [dict create]
proc fit_in_place {insts} {
  global block displaced_fill
  set rows [dict create]
  foreach inst $insts {
    dict set rows [[$inst getBBox] yMin] {}
  }
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set misfits {}
  foreach inst $insts {
    set box [$inst getBBox]
    set fills {}
    set clear 0
    foreach segment [expr {[dict exists $segments [$box yMin]] ? [dict get $segments [$box yMin]] : {}}] {
      lassign $segment low high
      if {[$box xMin] >= $low && [$box xMax] <= $high} {
        set clear 1
      }
    }
    foreach span [dict get $rows [$box yMin]] {
      lassign $span low high other
      if {$other eq $inst || $high <= [$box xMin] || $low >= [$box xMax]} continue
      if {[is_fill $other]} {
        lappend fills $other
      } else {
        set clear 0
      }
    }
    if {!$clear} {
      lappend misfits $inst
      continue
    }
    foreach fill $fills {
      dict set displaced_fill [$fill getName] [[$fill getMaster] getName]
      odb::dbInst_destroy $fill
    }
  }
  return $misfits
}

# Record the start
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

set start_pins [net_pins]

# Time the start on the release's own extraction
file copy -force $::env(CLAIM_ORDER_START_SPEF) $reports/start.spef
read_corner_spef $reports/start.spef
report_slack "start"
tee -file $reports/start_setup.rpt -quiet {report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}

# Global routes of the start, which incremental routing builds on
# ECO_ADJUST=1 is a judging aid, off in the make targets: it applies the flow's layer adjustments,
# with which the incremental maze routing ran over 12 minutes without ending in a probe (run 205's
# record).
if {[info exists ::env(ECO_ADJUST)] && $::env(ECO_ADJUST)} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/congestion_start.rpt
global_route -start_incremental
step "global routes of the start"

# Repair release 1.1's own failing setup paths by sizing alone
# These paths lie outside the change. Only their cells may change size, every other cell and
# every net is held, and a cell that its new size would not let stay in place keeps its old one.
set release_fixes {}
if {[corner_slack slow max] < 0} {
  set path_cells [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    puts [format "eco: release path to %s, slack %.3f ns" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set output [$inst getFirstOutput]
      if {![[$inst getMaster] isSequential] && $output ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
        dict set path_cells [$inst getName] $inst
      }
    }
  }
  set held_start {}
  foreach inst [$block getInsts] {
    if {![dict exists $path_cells [$inst getName]]} {
      lappend held_start $inst
    }
  }
  lappend held_start {*}[$block getNets]
  foreach object $held_start {
    $object setDoNotTouch 1
  }
  set sizes [dict create]
  dict for {name inst} $path_cells {
    dict set sizes $name [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 0.01 -sequence "sizeup" -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  foreach object $held_start {
    $object setDoNotTouch 0
  }
  set resized {}
  dict for {name inst} $path_cells {
    if {[dict get $sizes $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set kept_back [fit_in_place $resized]
  foreach inst $kept_back {
    $inst swapMaster [[ord::get_db] findMaster [dict get $sizes [$inst getName]]]
  }
  foreach inst $resized {
    if {$inst ni $kept_back} {
      lappend release_fixes "[$inst getName] [dict get $sizes [$inst getName]] [[$inst getMaster] getName]"
    }
  }
  set stream [open $reports/release_fixes.txt w]
  puts $stream [join $release_fixes \n]
  close $stream
  report_slack "release paths resized ([llength $release_fixes] cells)"
}

# Let go of the old output drivers and remove the old cone
foreach item $patch_disconnected_pins {
  lassign $item name pin
  [[find_inst $name] findITerm $pin] disconnect
}
set emptied {}
foreach name $patch_removed_cells {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend emptied $net
    }
  }
  odb::dbInst_destroy $inst
}

# Add the new cone
foreach name $patch_new_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach item $patch_new_cells {
  lassign $item name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name of $master"
  }
  foreach {pin target} $connections {
    connect_pin $inst $pin $target
  }
  lappend new_cells $inst
}
foreach item $patch_reconnected_pins {
  lassign $item name pin target
  connect_pin [find_inst $name] $pin $target
}

# Remove the nets that the old cone leaves without pins
set removed_nets 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
connect_supplies
step "[llength $patch_removed_cells] cells and $removed_nets nets removed, [llength $new_cells] cells and [llength $tie_cells] tie cells added"

# Pull cells to the mean of their nets' other pins, for a number of rounds
# A cell starts at the mean of its placed neighbours and moves there again each round. Nets of
# more than 16 pins, such as resets and enables, would only pull to the die's middle and are
# left out. A cell that only such nets reach takes the mean place of its arbiter's other cells.
proc relax {insts rounds} {
  set is_moving [dict create]
  foreach inst $insts {
    dict set is_moving [$inst getName] 1
  }
  set position [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set other_name [$other_inst getName]
          if {[dict exists $is_moving $other_name]} {
            if {$round == 0 || ![dict exists $position $other_name]} continue
            lassign [dict get $position $other_name] x y
          } else {
            lassign [centre $other_inst] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  set sums [dict create]
  dict for {name place} $position {
    set group [regsub {\.[^.]*$} $name {}]
    lassign $place x y
    if {![dict exists $sums $group]} {
      dict set sums $group {0 0 0}
    }
    lassign [dict get $sums $group] sum_x sum_y count
    dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $position $name]} {
      set group [regsub {\.[^.]*$} $name {}]
      if {![dict exists $sums $group]} {
        error "eco: no placed neighbour reaches $name"
      }
      lassign [dict get $sums $group] sum_x sum_y count
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    lassign [dict get $position $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
set moving [concat $new_cells $tie_cells]
relax $moving 40

# Find the runs of fill in each row, the only free sites, since fill covers every gap
# Each run is kept with its fill cells, and listed in every bin of 20 um that it spans.
set bin_size [ord::microns_to_dbu 20.0]
proc bin_of {x y} {
  return [list [expr {$x / $::bin_size}] [expr {$y / $::bin_size}]]
}
proc index_runs {} {
  global block run_bins run bin_size density_bins
  set rows [dict create]
  set density_bins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set bin [density_bin {*}[centre $inst]]
      set area [expr {double([$box getDX]) * [$box getDY]}]
      if {![dict exists $density_bins $bin]} {
        dict set density_bins $bin {0.0 0.0}
      }
      lassign [dict get $density_bins $bin] used total
      dict set density_bins $bin [list [expr {$used + ([is_fill $inst] ? 0 : $area)}] [expr {$total + $area}]]
    }
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set run_bins [dict create]
  array unset run
  set count 0
  dict for {y spans} $rows {
    set current {}
    foreach span [concat [lsort -integer -index 0 $spans] {{-1 -1 {}}}] {
      lassign $span low high inst
      if {[llength $current] && $low == [lindex $current 2]} {
        lset current 2 $high
        lset current 3 [concat [lindex $current 3] [list $inst]]
        continue
      }
      if {[llength $current]} {
        set run($count) $current
        for {set column [expr {[lindex $current 1] / $bin_size}]} {$column <= [lindex $current 2] / $bin_size} {incr column} {
          dict lappend run_bins [list $column [expr {$y / $bin_size}]] $count
        }
        incr count
      }
      set current [list $y $low $high [list $inst]]
    }
  }
  return $count
}

# Return the bin of 40 um in which the flow's density is counted
set density_size [ord::microns_to_dbu 40.0]
proc density_bin {x y} {
  return [list [expr {$x / $::density_size}] [expr {$y / $::density_size}]]
}

# Return whether a cell of an area may go into a bin
# With every gap beside the crossbar taken, its bins filled to 90%, and the first routing of the
# ECO detoured the new nets to five times their length, 6.8 ns short of the period. With bins
# held to 65%, the new cells spread so far that detailed routing still had 1,500 shorts after
# eight passes. A bin takes new cells up to 75% of its rows.
set density_limit 0.75
proc room_in {bin area} {
  global density_bins density_limit
  if {![dict exists $density_bins $bin]} {
    return 0
  }
  lassign [dict get $density_bins $bin] used total
  return [expr {$used + $area <= $density_limit * $total}]
}

# Place cells on the runs of fill nearest to where they stand
# Each cell takes the run nearest to its place that is wide enough in a bin with room, at the
# site there nearest to it, and the fill under it goes. A new cell keeps a free site on each
# side from the cells of the start, as global placement padded every cell, so that the router
# reaches the pins of both. The fill is remembered by name, master, place and orientation,
# so that the legalization can put back what no cell covers.
set taken_fill {}
proc place_on_runs {insts} {
  global run_bins run bin_size taken_fill density_bins
  set site [ord::microns_to_dbu 0.48]
  set total 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set cell_area [expr {double($width) * [[$inst getMaster] getHeight]}]
    lassign [centre $inst] x y
    lassign [bin_of $x $y] column row
    set best ""
    for {set ring 0} {$ring < 80} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $run_bins [list $i $j]]} continue
          foreach number [dict get $run_bins [list $i $j]] {
            lassign $run($number) run_y low high
            if {$high - $low < $width + 2 * $site} continue
            set left [expr {min(max($x - $width / 2, $low + $site), $high - $width - $site)}]
            set left [expr {$low + ($left - $low) / $site * $site}]
            if {![room_in [density_bin [expr {$left + $width / 2}] $run_y] $cell_area]} continue
            set distance [expr {abs($left + $width / 2 - $x) + abs($run_y + [ord::microns_to_dbu 1.89] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $number $left]
            }
          }
        }
      }
      if {$best ne "" && [lindex $best 0] < ($ring - 1) * $bin_size} break
    }
    if {$best eq ""} {
      error "eco: no run of fill holds [$inst getName]"
    }
    lassign $best distance number left
    lassign $run($number) run_y low high fills
    set bin [density_bin [expr {$left + $width / 2}] $run_y]
    lassign [dict get $density_bins $bin] used bin_total
    dict set density_bins $bin [list [expr {$used + $cell_area}] $bin_total]
    $inst setLocation $left $run_y
    $inst setPlacementStatus PLACED
    set right [expr {$left + $width}]

    # Take out the fill under the cell, and keep what is left of the run on both sides
    set kept {}
    foreach fill $fills {
      set box [$fill getBBox]
      if {[$box xMax] <= $left || [$box xMin] >= $right} {
        lappend kept $fill
        continue
      }
      lappend taken_fill [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
      odb::dbInst_destroy $fill
    }
    set run($number) [list $run_y $low $left [lmap fill $kept {expr {[[$fill getBBox] xMax] <= $left ? $fill : [continue]}}]]
    set run([array size run]) [list $run_y $right $high [lmap fill $kept {expr {[[$fill getBBox] xMin] >= $right ? $fill : [continue]}}]]
    set number [expr {[array size run] - 1}]
    for {set column [expr {$right / $bin_size}]} {$column <= $high / $bin_size} {incr column} {
      dict lappend run_bins [list $column [expr {$run_y / $bin_size}]] $number
    }
    set total [expr {$total + $distance}]
  }
  return [expr {$total / max(1, [llength $insts])}]
}

# Legalize cells among the locked rest, then put back the fill that no cell covers
# The fill comes back under its own name and place, so only the fill that the cells displace
# is gone from the start.
proc legalize {insts} {
  global block displaced_fill taken_fill
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set covered [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach item $taken_fill {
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
      set fill [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      incr restored
    } else {
      dict set displaced_fill $name $master
    }
  }
  set displaced [expr {[llength $taken_fill] - $restored}]
  set taken_fill {}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  check_placement
  puts "eco: [llength $insts] cells legalized, $displaced fill cells displaced"
}

# Place the new cells by global placement, fenced, among the locked start
# All fill comes out, the start is locked, and only the new cells and their tie cells move, inside
# one region about the mean of their pulled places. Placing each cell on the run of fill nearest to
# its pull (runs 201 to 208) spread every bank's arbiter over the whole crossbar column, 500 um tall,
# so that nets inside one arbiter ran 250 to 324 um; the placer keeps each net's cells together.
# Unfenced, it pushed them into the die's emptiest corners instead (median net 1,788 um in a trial).
# The region is a square grown until, in bins of 10 um, the room that the placement target leaves
# beside the start's cells holds 1.2 times the new cells' area with a free site on each side. The
# start's cells inside the square join the region's group while the placer runs: without them the
# placer counted the region as empty (no fixed area, 13% utilization in run 212's placement). Counted,
# the new nets' half-perimeter sum fell from 106,230 um (run 212) to 68,610 um and the patch stage's
# routed slack from -8.906 to -3.127 ns (run 214). Each new cell keeps a free site on each side, in
# the placer and the legalizer, so that the router reaches its pins and those of the start. The fill that no new cell covers goes back under its own name, place and
# orientation.
set flops [lmap name $patch_new_flops {find_inst $name}]
set taken_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend taken_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set is_moving [dict create]
foreach inst $moving {
  dict set is_moving [$inst getName] 1
}
set place_target 0.7
set site_width [ord::microns_to_dbu 0.48]
set new_area 0.0
set padded_area 0.0
set sum_x 0.0
set sum_y 0.0
foreach inst $moving {
  set master [$inst getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight]}]
  set padded_area [expr {$padded_area + double([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set mid_x [expr {$sum_x / [llength $moving]}]
set mid_y [expr {$sum_y / [llength $moving]}]
set room_bin [ord::microns_to_dbu 10]
set bin_used [dict create]
set bin_total [dict create]
foreach item $taken_fill {
  lassign $item name master x y
  set fill_master [[ord::get_db] findMaster $master]
  dict incr bin_total [list [expr {$x / $room_bin}] [expr {$y / $room_bin}]] [expr {[$fill_master getWidth] * [$fill_master getHeight]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $is_moving [$inst getName]]} continue
  set box [$inst getBBox]
  set key [list [expr {[$box xMin] / $room_bin}] [expr {[$box yMin] / $room_bin}]]
  set area [expr {[$box getDX] * [$box getDY]}]
  dict incr bin_total $key $area
  dict incr bin_used $key $area
}
set core [$block getCoreArea]
for {set half [ord::microns_to_dbu 50]} {1} {incr half [ord::microns_to_dbu 5]} {
  set x0 [expr {max([$core xMin], int($mid_x - $half))}]
  set y0 [expr {max([$core yMin], int($mid_y - $half))}]
  set x1 [expr {min([$core xMax], int($mid_x + $half))}]
  set y1 [expr {min([$core yMax], int($mid_y + $half))}]
  set room 0.0
  set free 0.0
  for {set i [expr {$x0 / $room_bin}]} {$i < $x1 / $room_bin} {incr i} {
    for {set j [expr {$y0 / $room_bin}]} {$j < $y1 / $room_bin} {incr j} {
      set total [expr {[dict exists $bin_total [list $i $j]] ? [dict get $bin_total [list $i $j]] : 0}]
      set used [expr {[dict exists $bin_used [list $i $j]] ? [dict get $bin_used [list $i $j]] : 0}]
      set room [expr {$room + max(0.0, $place_target * $total - $used)}]
      set free [expr {$free + $total - $used}]
    }
  }
  if {$room >= 1.2 * $padded_area} break
}
step [format "fence %.1f %.1f %.1f %.1f um, %.0f um2 free and %.0f um2 of room under %.2f for %.0f um2 of new cells (%.0f um2 padded)" \
  [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
  [expr {$free / 1e6}] [expr {$room / 1e6}] $place_target [expr {$new_area / 1e6}] [expr {$padded_area / 1e6}]]
set region [odb::dbRegion_create $block claim_order_fence]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region claim_order_fence]
foreach inst $moving {
  $group addInst $inst
}
set locked {}
set fence_start {}
foreach inst [$block getInsts] {
  if {[dict exists $is_moving [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    $group addInst $inst
    lappend fence_start $inst
  }
}
step "[llength $fence_start] start cells inside the fence join its group for the placer"
global_placement -density $place_target -skip_io -overflow 0.1 -pad_left 1 -pad_right 1
foreach inst $fence_start {
  $group removeInst $inst
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set padded [lmap inst $moving {sta::find_instance [$inst getName]}]
set_placement_padding -instances $padded -left 1 -right 1
legalize $moving
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $moving {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
report_new_nets "new cells placed" $moving
step "new cells placed"

# Trace the scan chains from their inputs
# A chain runs from scan_in through each flop's SCD pin to its Q, through any buffers and
# inverters between, and ends at scan_out.
source flow/lib/stitch.tcl
proc is_pass {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]
}
proc next_scan_pin {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[is_pass $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set members {}
  set pin [next_scan_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$pin ne ""} {
    set inst [$pin getInst]
    lappend members $inst
    set pin [next_scan_pin [[$inst findITerm Q] getNet]]
  }
  lappend chains $members
}
puts "eco: scan chains of [join [lmap members $chains {llength $members}] {, }] flops"

# Stitch each new flop into the nearest chain of its clock
# A flop goes into the link into the existing flop where it lengthens the chain least, never after
# a chain's last flop, so that every chain keeps its ends. A chain takes no more flops than keep
# the chains of its clock within 10% of each other.
set core_chains {}
set chain 0
foreach {source count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    if {$source eq "clk_core"} {
      lappend core_chains $chain
    }
    incr chain
  }
}
set link_bin [ord::microns_to_dbu 100.0]
set link_bins [dict create]
foreach chain $core_chains {
  set length($chain) [llength [lindex $chains $chain]]
  set previous ""
  foreach inst [lindex $chains $chain] {
    dict lappend link_bins [list [expr {[lindex [centre $inst] 0] / $link_bin}] [expr {[lindex [centre $inst] 1] / $link_bin}]] [list $chain $inst]
    set before($inst) $previous
    set previous $inst
  }
}
proc distance {a b} {
  if {$a eq ""} {
    return 0
  }
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc spread_after {chain} {
  global core_chains length
  set lengths [lmap other $core_chains {expr {$length($other) + ($other == $chain)}}]
  set longest [tcl::mathfunc::max {*}$lengths]
  return [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
}
set enable_net [[$block findBTerm $scan_enable] getNet]
set stitched [dict create]
foreach inst $flops {
  lassign [centre $inst] x y
  set column [expr {$x / $link_bin}]
  set row [expr {$y / $link_bin}]
  set best ""
  for {set ring 0} {$ring < 40 && ($best eq "" || [lindex $best 0] > ($ring - 1) * $link_bin)} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $link_bins [list $i $j]]} continue
        foreach link [dict get $link_bins [list $i $j]] {
          lassign $link chain after
          if {[spread_after $chain] > 0.095} continue
          set cost [expr {[distance $before($after) $inst] + [distance $inst $after] - [distance $before($after) $after]}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $chain $after]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan chain takes [$inst getName]"
  }
  lassign $best cost chain after
  set scan_input [$after findITerm SCD]
  set link_net [$scan_input getNet]
  [$inst findITerm SCD] connect $link_net
  $scan_input disconnect
  $scan_input connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$after findITerm SCE] getNet]
  set before($inst) $before($after)
  set before($after) $inst
  dict lappend link_bins [list $column $row] [list $chain $inst]
  incr length($chain)
  dict incr stitched $chain
}
puts "eco: new flops stitched into chains [join [lmap {chain count} $stitched {format %d:%d $chain $count}] {, }]; lengths [join [lmap chain $core_chains {set length($chain)}] {, }]"

# Find the leaves of the core clock's tree: buffers that drive flops, with no clock gate above
# A leaf buffer's input net is its parent. Both may take loads up to the fanout limit of 8.
set fanout_max 8
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}
proc gated {inst} {
  while {1} {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
}
set leaf_bins [dict create]
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![is_pass $buffer]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks || [clock_source $driver] ne "clk_core" || [gated $buffer]} continue
  dict lappend leaf_bins [bin_of {*}[centre $buffer]] $net
  incr leaf_count
}
puts "eco: $leaf_count leaves of clk_core's tree"

# Return the leaves within a distance of a point, nearest first
proc leaves_near {x y reach} {
  global leaf_bins bin_size
  lassign [bin_of $x $y] column row
  set rings [expr {$reach / $bin_size + 1}]
  set found {}
  for {set i [expr {$column - $rings}]} {$i <= $column + $rings} {incr i} {
    for {set j [expr {$row - $rings}]} {$j <= $row + $rings} {incr j} {
      if {![dict exists $leaf_bins [list $i $j]]} continue
      foreach net [dict get $leaf_bins [list $i $j]] {
        lassign [centre [[$net getFirstOutput] getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= $reach} {
          lappend found [list $distance $net]
        }
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Clock each new flop from the nearest leaf with room
# Where the nearest leaf with room lies more than 100 um further than the nearest full leaf whose
# parent has room, a copy of that full leaf's buffer goes beside it on the same parent, and
# takes this flop and the unclocked new flops that come nearest to it after.
set leaf_reach [ord::microns_to_dbu 250.0]
set leaf_penalty [ord::microns_to_dbu 100.0]
set new_leaves {}
set leaves_used [dict create]
foreach inst $flops {
  set clock_pin [$inst findITerm CLK]
  lassign [centre $inst] x y
  set with_room ""
  set beside ""
  foreach net [leaves_near $x $y $leaf_reach] {
    set buffer [[$net getFirstOutput] getInst]
    lassign [centre $buffer] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$with_room eq "" && [load_count $net] < $fanout_max} {
      set with_room [list $distance $net]
    }
    if {$beside eq "" && [load_count [[$buffer findITerm A] getNet]] < $fanout_max} {
      set beside [list $distance $net]
    }
    if {$with_room ne "" && $beside ne ""} break
  }
  if {$with_room ne "" && ($beside eq "" || [lindex $with_room 0] <= [lindex $beside 0] + $leaf_penalty)} {
    set chosen [lindex $with_room 1]
  } elseif {$beside ne ""} {
    set buffer [[[lindex $beside 1] getFirstOutput] getInst]
    set name clock_leaf_claim_order_[llength $new_leaves]
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    set chosen [odb::dbNet_create $block ${name}_out]
    $chosen setSigType CLOCK
    [$copy findITerm X] connect $chosen
    lappend new_leaves $copy
    dict lappend leaf_bins [bin_of {*}[centre $copy]] $chosen
  } else {
    error "eco: no leaf with room, and no parent with room for a new leaf, near [$inst getName]"
  }
  $clock_pin connect $chosen
  dict set leaves_used [$chosen getName] 1
}
if {[llength $new_leaves]} {
  index_runs
  place_on_runs $new_leaves
  connect_supplies
  legalize $new_leaves
}
puts "eco: new flops clocked from [dict size $leaves_used] leaves, [llength $new_leaves] of them new leaf buffers"
foreach net [dict keys $leaves_used] {
  puts "eco: leaf $net, [load_count [$block findNet $net]] loads"
}
step "scan and clock"

# Repair the touched cone alone
# Every net whose pins did not change, and every start cell on none of the changed nets, is
# held by dont_touch, so that repair sizes and buffers only the new cells and the changed nets
# with their drivers and loads.
set is_new [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    dict set is_new [$inst getName] 1
  }
}
set touched_nets [dict create]
set free_cells [dict create]
set held {}
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set touched_nets $name 1
    foreach iterm [$net getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  } else {
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![is_fill $inst]} {
    lappend held $inst
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
step "[dict size $touched_nets] changed nets and [dict size $free_cells] cells on them free for repair, [llength $held] cells and nets held"

estimate_parasitics -placement
report_slack "placed, on estimates"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
tee -file $reports/setup_placed.rpt -quiet {report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}

# Repair by sizing and buffering alone
# Pin swaps, clones and split loads would connect pins to held nets, which the database refuses.
repair_design -slew_margin 15 -cap_margin 15
report_slack "electrical repair, on estimates"
repair_timing -setup -setup_margin $eco_setup_target -sequence "sizeup,buffer" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set eco_hold_margin 0.06
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
report_slack "repaired, on estimates"

# Place the cells that repair added or resized
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set reverted 0
set moving $added
foreach inst [fit_in_place $resized] {
  if {[dict exists $is_new [$inst getName]]} {
    lappend moving $inst
  } else {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    incr reverted
  }
}
if {[llength $moving]} {
  index_runs
  place_on_runs $moving
  connect_supplies
  legalize $moving
}
step "repair added [llength $added] cells and resized [llength $resized], of which $reverted start cells went back to their size"
foreach object $held {
  $object setDoNotTouch 0
}

# Route the changed nets again
# Nets whose pins changed or moved lose their wires and are routed again through the incremental
# global routes. The trunk nets lose theirs too, as in the flow's own ECO: detailed routing reads
# back their wires of the non-default rule wrongly.
set end_pins [net_pins]
set rerouted {}
dict for {name pins} $end_pins {
  set net [$block findNet $name]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins && [$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}

# Route the start nets whose Metal1 or Metal2 crosses a new or resized cell again as well
# Their wires ran over fill where the new cells' pins now stand, and the router spent its passes on
# Metal2 shorts between them and the pins (run 205).
set crossing [unroute_over_cells $reports $::env(CLAIM_ORDER_START) rerouted]
step "$crossing start nets that cross new cells on Metal1 or Metal2 lose their wires"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
step "[llength $rerouted] nets changed, routing them again"
estimate_parasitics -global_routing
report_slack "global routes"
tee -file $reports/setup_global_route.rpt -quiet {report_checks -scenes slow -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}
# ECO_STOP_AT_GR is a judging aid, unset in the make targets: the stage ends after the global
# routes, with their guides and database written, so that a placement can be judged before detailed
# routing.
if {[info exists ::env(ECO_STOP_AT_GR)]} {
  write_guides $reports/eco.guide
  write_db $reports/gr.odb
  exit
}

# Route in a bounded number of passes, then route the nets of what is left again
# In run 204 the router took the changed nets from 7,888 violations to 40 in 16 passes, and then
# spent an hour of passes on the last 3 to 8 shorts on Metal2; common.tcl's route_changed stops it
# after 20 passes and routes the nets of what is left again, then repairs antennas.
route_changed $reports rerouted
set stream [open $reports/rerouted_nets.txt w]
puts $stream [join $rerouted \n]
close $stream
foreach item $::antenna_displaced {
  dict set displaced_fill {*}$item
}
save_stage eco

# List the fill that the new cells displaced
set stream [open $reports/displaced_fill.txt w]
dict for {name master} $displaced_fill {
  puts $stream "$name $master"
}
close $stream

# Time the changed layout on its own extraction
extract_and_report $reports "routed"

# Routing violations that are left go to the repair round, which routes their nets again and stops
# on any that it leaves (runs 208 and 211: 10 Metal5 shorts here, 2 after the round)
step "routing violations [violation_count $reports/drc.rpt], left to the repair round"
