# Floorplan and scan target check

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/macros.tcl
source flow/$design/outline.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global_place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/$stage/$design.odb"}]
set_thread_count $flow_threads
read_views slow
read_db $database
puts "check: reading $database"

set block [ord::get_db_block]
set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "check: ok   $message"
  } else {
    puts "check: FAIL $message"
    incr failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Outline against the one to be frozen
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box frozen} [list die $die $outline_die core $core $outline_core] {
  set width [um [$box dx]]
  set height [um [$box dy]]
  lassign $frozen frozen_width frozen_height
  check [expr {abs($width - $frozen_width) < 0.005 && abs($height - $frozen_height) < 0.005}] \
    [format "%s %.2f x %.2f um (to be frozen: %.2f x %.2f um)" $name $width $height $frozen_width $frozen_height]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {$aspect >= 1.55 && $aspect <= 1.65}] [format "die %.3f:1, long side east-west (1.55 to 1.65)" $aspect]

# Utilization at floorplan: synthesized cells and macros over the core
# The outline was fixed at RTL freeze from 52% of the synthesized cells. The ceiling above it is
# the specification's, and the figure must round to it or less.
set stat_file [expr {[info exists ::env(CHECK_STAT)] ? $::env(CHECK_STAT) : "$::env(BUILD_DIR)/synth/stat.txt"}]
puts "check: reading $stat_file"
set stat [open $stat_file]
set stat_text [read $stat]
close $stat
if {![regexp {Chip area for module '\\[^']+': ([0-9.]+)} $stat_text -> cell_area]} {
  error "check: no chip area in $stat_file"
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set ceiling [expr {round(100 * $utilization_ceiling)}]
check [expr {round($utilization) <= $ceiling}] \
  [format "utilization at floorplan %.2f%% (synthesized cells %.0f um2, macros %.0f um2, core %.0f um2; at most %d%% to the whole percent)" \
    $utilization $cell_area $macro_area $core_area $ceiling]

# Macro roles from master and hierarchy
set data_master RM_IHPSG13_2P_256x32_c2_bm_bist
set check_master RM_IHPSG13_2P_256x16_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set columns {}
foreach name [concat [instances_of $data_master] [instances_of $check_master]] {
  set inst [$block findInst $name]
  set pipe [pipeline_of $name]
  set set [expr {[string match *rs1* $name] ? "rs1" : "rs2"}]
  lappend column($pipe,$set) $inst
}
set code_banks {}
set data_banks {}
foreach name [instances_of $bank_master] {
  set inst [$block findInst $name]
  if {[pipeline_of $name] >= 0} {
    lappend code_banks $inst
    set code_bank([pipeline_of $name],[index_after $name bank]) $inst
  } else {
    set data_bank([index_after $name bank]) $inst
  }
}
check [expr {[array size column] == 4 && [array size code_bank] == 4 && [array size data_bank] == 4}] \
  "macros found: [array size column] register file columns, [array size code_bank] code banks, [array size data_bank] data banks"

# Orientations of the specification's floorplan
array set planned_orient {
  0,rs1 R90 0,rs2 MXR90 1,rs2 R90 1,rs1 MXR90
  code,0,0 R0 code,0,1 MX code,1,0 MY code,1,1 R180
  data,0 MXR90 data,1 R90 data,2 MXR90 data,3 R90
}
set roles {}
foreach key [lsort [array names column]] {
  foreach inst $column($key) {
    lappend roles $key $inst
  }
}
foreach key [lsort [array names code_bank]] {
  lappend roles code,$key $code_bank($key)
}
foreach key [lsort [array names data_bank]] {
  lappend roles data,$key $data_bank($key)
}
foreach {role inst} $roles {
  set planned [expr {[info exists planned_orient($role)] ? $planned_orient($role) : "none"}]
  check [expr {[$inst getOrient] eq $planned}] "orientation [$inst getOrient] of [$inst getName] (specification: $planned)"
}

# Return the side of the instance outline nearest to all its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set distance [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    dict incr distance south [expr {$y - [$box yMin]}]
    dict incr distance north [expr {[$box yMax] - $y}]
    dict incr distance west [expr {$x - [$box xMin]}]
    dict incr distance east [expr {[$box xMax] - $x}]
  }
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# Register file columns: turned, pins toward the band, 256x32 above 256x16
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach key [lsort [array names column]] {
  lassign [split $key ,] pipe set
  set other [expr {$set eq "rs1" ? "rs2" : "rs1"}]
  set band_x [[[lindex $column($pipe,$other) 0] getBBox] xMin]
  foreach inst $column($key) {
    set box [$inst getBBox]
    set toward [expr {$band_x > [$box xMin] ? "east" : "west"}]
    set side [pin_side $inst]
    check [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90} && $side eq $toward}] \
      "[$inst getName] turned [$inst getOrient], pins face $side, band to the $toward"
  }
  lassign $column($key) first second
  set data [expr {[[$first getMaster] getName] eq $data_master ? $first : $second}]
  set check_macro [expr {$data eq $first ? $second : $first}]
  check [expr {[[$data getBBox] yMin] > [[$check_macro getBBox] yMin]}] "pipeline $pipe $set column: 256x32 above 256x16"
}

# Pipeline thirds: pipeline 0 west, pipeline 1 east
foreach key [array names column] {
  lassign [split $key ,] pipe set
  foreach inst $column($key) {
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set third [expr {$x < [$core xMin] + [$core dx] / 3 ? 0 : ($x > [$core xMax] - [$core dx] / 3 ? 1 : -1)}]
    check [expr {$third == $pipe}] "[$inst getName] in the [expr {$pipe ? "east" : "west"}] third"
  }
}

# Code banks: flat at the north and south edges, pins inward, 35 um channels to the columns
foreach inst $code_banks {
  set box [$inst getBBox]
  set north [expr {[$box yMax] == [$core yMax]}]
  set south [expr {[$box yMin] == [$core yMin]}]
  set inward [expr {$north ? "south" : "north"}]
  set side [pin_side $inst]
  check [expr {[$inst getOrient] in {R0 R180 MX MY} && ($north || $south) && $side eq $inward}] \
    "[$inst getName] flat [$inst getOrient] at the [expr {$north ? "north" : "south"}] edge, pins face $side"
  set pipe [pipeline_of [$inst getName]]
  set nearest($inst) -1
  foreach key [array names column $pipe,*] {
    foreach macro $column($key) {
      set other [$macro getBBox]
      set gap [expr {$north ? [$box yMin] - [$other yMax] : [$other yMin] - [$box yMax]}]
      if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && $gap >= 0} {
        set nearest($inst) [expr {$nearest($inst) < 0 ? $gap : min($nearest($inst), $gap)}]
      }
    }
  }
  if {$nearest($inst) < 0} {
    check 0 "[$inst getName] has no column of its pipeline beside it"
  } else {
    check [expr {[um $nearest($inst)] >= 35.0}] [format "[$inst getName] channel to its columns %.1f um (35 um)" [um $nearest($inst)]]
  }
}

# Data banks: two back-to-back pairs at the centre, 0 and 2 facing west, 1 and 3 facing east
foreach bank {0 1 2 3} {
  set inst $data_bank($bank)
  set facing [expr {$bank % 2 ? "east" : "west"}]
  set side [pin_side $inst]
  check [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90} && $side eq $facing}] \
    "data bank $bank turned [$inst getOrient], pins face $side"
}
foreach pair {0 2} {
  set west [$data_bank($pair) getBBox]
  set east [$data_bank([expr {$pair + 1}]) getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  set middle [expr {([$west xMax] + [$east xMin]) / 2}]
  check [expr {$gap >= 0 && $gap <= 5.0 && [$west yMin] == [$east yMin] && abs($middle - $centre_x) <= [ord::microns_to_dbu 1.0]}] \
    [format "data banks %d and %d back to back at the centre, %.1f um apart" $pair [expr {$pair + 1}] $gap]
}

# South centre kept clear of macros for 120 um
set clear_top [expr {[$core yMin] + [ord::microns_to_dbu 120.0]}]
set south_west_bank 0
set south_east_bank [$core xMax]
foreach inst $code_banks {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} continue
  if {[$box xMax] < $centre_x} {
    set south_west_bank [$box xMax]
  } else {
    set south_east_bank [$box xMin]
  }
}
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] < $clear_top && [$box xMax] > $south_west_bank && [$box xMin] < $south_east_bank} {
    lappend intruders [$inst getName]
  }
}
check [expr {![llength $intruders]}] "no macro within 120 um of the south edge between the code banks $intruders"

# Keep-outs: no row inside a macro's halo
set halo [ord::microns_to_dbu 10.0]
set crossing 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] \
      && [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr crossing
    }
  }
}
check [expr {$crossing == 0}] "no placement row within 10 um of a macro ($crossing found)"

# Signal pins by interface, on the sides and layers of the specification
set interfaces {
  "feed-through in" {ft_in_*} west Metal5
  "feed-through out" {ft_out_*} east Metal5
  "AHB-Lite" {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*} south Metal4
  "events" {fault irq*} south Metal4
  "clocks and resets" {clk_core rst_core_n clk_fabric rst_fabric_n} south Metal4
  "test" {test_mode scan_en scan_in* scan_out*} south Metal4
}
foreach {title patterns side layer} $interfaces {
  set count($title) 0
  set wrong($title) {}
}
set strays {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set interface ""
  foreach {title patterns side layer} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set interface $title
        set wanted [list $side $layer]
      }
    }
  }
  if {$interface eq ""} {
    lappend strays $name
    continue
  }
  incr count($interface)
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong($interface) "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set placed_layer [[$box getTechLayer] getName]
  set placed_side [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : \
    ([$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "inside")))}]
  if {[list $placed_side $placed_layer] ne $wanted} {
    lappend wrong($interface) "$name on $placed_side $placed_layer"
  }
  set pin_y($name) [$box yMin]
}
foreach {title patterns side layer} $interfaces {
  check [expr {$count($title) > 0 && ![llength $wrong($title)]}] \
    "$title: $count($title) pins on the $side edge, $layer [lrange $wrong($title) 0 9]"
}
check [expr {![llength $strays]}] "every signal pin in an interface [lrange $strays 0 9]"

# Feed-through bit n leaves at the height where it enters
set uneven {}
foreach name [array names pin_y ft_in*] {
  set out [string map {ft_in ft_out} $name]
  if {![info exists pin_y($out)] || $pin_y($out) != $pin_y($name)} {
    lappend uneven $out
  }
}
check [expr {![llength $uneven]}] "feed-through out level with feed-through in [lrange $uneven 0 9]"

# Supply taps: six TopMetal1 pins per rail at W/6, W/2 and 5W/6, north and south, side by side
foreach net {VDD VSS} {
  set taps {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend taps [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set tap($net) $taps
  check [expr {[llength $taps] == 6}] "supply: $net has [llength $taps] tap pins (6)"
}
foreach fraction {1 3 5} {
  set x [expr {[$die xMin] + [$die dx] * $fraction / 6}]
  foreach edge {south north} {
    set found {}
    foreach net {VDD VSS} {
      foreach box $tap($net) {
        lassign $box layer x0 x1 y0 y1
        set on_edge [expr {$edge eq "south" ? $y0 == [$die yMin] : $y1 == [$die yMax]}]
        if {$layer eq "TopMetal1" && $on_edge && abs(($x0 + $x1) / 2 - $x) < [ord::microns_to_dbu 20.0]} {
          lappend found [list $net $x0 $x1]
          set shown($net) [format "%s %.2f to %.2f" $net [um $x0] [um $x1]]
        }
      }
    }
    set ok [expr {[llength $found] == 2}]
    if {$ok} {
      lassign [lsort -index 1 -integer $found] left right
      set middle [expr {([lindex $left 2] + [lindex $right 1]) / 2}]
      set widths [list [um [expr {[lindex $left 2] - [lindex $left 1]}]] [um [expr {[lindex $right 2] - [lindex $right 1]}]]]
      set ok [expr {[lindex $left 0] ne [lindex $right 0] && abs($middle - $x) <= [ord::microns_to_dbu 1.0] \
        && [::tcl::mathfunc::min {*}$widths] >= 6.0 && [lindex $right 1] - [lindex $left 2] <= [ord::microns_to_dbu 10.0]}]
    }
    check $ok [format "supply: taps at x = %d/6 W on the %s edge: %s" $fraction $edge [join [lmap {net box} [array get shown] {set box}] ", "]]
    array unset shown
  }
}

# Sign-off feed points on the taps
# The outline follows synthesis until RTL freeze, so a stale point is reported, not failed.
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "signoff/$design.toml"}]
set config [open $config_file]
set text [read $config]
close $config
foreach net {VDD VSS} {
  set list_pattern [string map [list NET $net] {sources\.NET = \[(.*?)\n\]}]
  set listed [lindex [regexp -inline $list_pattern $text] 1]
  set points [regexp -all -inline {\["TopMetal1", ([0-9.]+), ([0-9.]+)\]} $listed]
  set off {}
  foreach {match x y} $points {
    set hit 0
    foreach box $tap($net) {
      lassign $box layer x0 x1 y0 y1
      set px [ord::microns_to_dbu $x]
      set py [ord::microns_to_dbu $y]
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set hit 1
      }
    }
    if {!$hit} {
      lappend off "$x $y"
    }
  }
  if {[llength $points] == 18 && ![llength $off]} {
    puts "check: ok   sign-off feeds $net at its six taps in $config_file"
  } else {
    puts "check: note sign-off sources for $net in $config_file miss the taps: [expr {[llength $points] / 3}] points, off the taps: $off"
  }
}

# Routing layers of the flow's settings: signals on Metal1 to Metal5, none above
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set above {}
foreach setting {signal_layer_bottom route_layer_bottom signal_layer_top pin_layer_east_west pin_layer_south} {
  set layer [$tech findLayer [set $setting]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
    lappend above "$setting [set $setting]"
  }
}
check [expr {$signal_layer_bottom eq "Metal1" && $signal_layer_top eq "Metal5" && ![llength $above]}] \
  "flow settings: signals on $signal_layer_bottom to $signal_layer_top, routed from $route_layer_bottom, pins on $pin_layer_east_west and $pin_layer_south, none above Metal5 $above"

# Nothing on TopMetal2, which belongs to the chip
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
check [expr {$top_shapes == 0}] "no supply or signal shape on TopMetal2 ($top_shapes found)"

# Scan: every register a scan flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
check [expr {![llength $plain] && $scan > 0}] "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# Scan chains: scan_out[n] back to scan_in[n] through Q and SCD, across buffers and hold delay cells
# The walk runs backward because every net has one driver, while a flop's output also feeds logic.
source flow/lib/stitch.tcl
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set ended 0
  while {$net ne "NULL" && [llength $flops] <= $scan} {
    if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      set ended 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$driver getMTerm] getName] eq "Q"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  if {!$ended} {
    check 0 "chain $chain does not reach scan_in\[$chain\] from scan_out\[$chain\] after [llength $flops] flops"
    continue
  }
  set want [expr {$chain == 7 ? "clk_fabric" : "clk_core"}]
  set foreign [llength [lsearch -all -inline -not [lmap inst $flops {clock_source [$inst findITerm CLK]}] $want]]
  set last [lindex $flops end]
  check [expr {$foreign == 0 && [may_end_chain $last $want]}] \
    "chain $chain: [llength $flops] flops on $want, $foreign on another clock, ends at [$last getName]"
  incr chained [llength $flops]
  if {$chain < 7} {
    lappend lengths [llength $flops]
  }
}
if {[llength $lengths] == 7} {
  set spread [expr {double([::tcl::mathfunc::max {*}$lengths]) / [::tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 1.10}] [format "core chains balanced within 10%% (longest %.3f times the shortest)" $spread]
}
check [expr {$chained == $scan}] "$chained of $scan scan flops on the chains"

if {$failures} {
  error "check: $failures targets missed"
}
puts "check: all targets met"
