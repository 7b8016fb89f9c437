# Hand-off view read-back

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set views [setting VIEWS_DIR $::env(BUILD_DIR)/views]
set final_db [setting VIEWS_DB $::env(BUILD_DIR)/final/$design.odb]
set final_gds [setting VIEWS_GDS $::env(BUILD_DIR)/final/$design.gds]
set abstract [setting VIEWS_LEF $views/$design.lef]
set out [setting CHECK_OUT $::env(BUILD_DIR)/checks/views]
set python [setting PYTHON_EXE python3]
file mkdir $out
file delete $out/views_readback.txt

# Report each comparison and keep it for the summary
set failures 0
set rows {}
proc check {ok view item found expected} {
  global failures rows
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts "check: views: $view $item: $found (against: $expected) $verdict"
  lappend rows [list $view $item $found $expected $verdict]
}
proc note {view item text} {
  global rows
  puts "check: views: $view $item: $text"
  lappend rows [list $view $item $text "" note]
}

# Run one step; an error inside it counts as a failure
proc step {view body} {
  global failures rows
  if {[catch {uplevel 1 $body} message]} {
    incr failures
    puts "check: views: $view could not be checked: $message FAIL"
    lappend rows [list $view "read" $message "" FAIL]
  }
}

# List and geometry helpers
proc missing_from {names others} {
  set result {}
  foreach name $names {
    if {$name ni $others} {
      lappend result $name
    }
  }
  return $result
}
proc first {items} {
  return [expr {[llength $items] ? " ([join [lrange $items 0 2] {, }])" : ""}]
}
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box {a b} {
  foreach x $a y $b {
    if {abs($x - $y) > 0.005} {
      return 0
    }
  }
  return 1
}

# Name the die edge that a pin rectangle touches
proc side_of {box width height} {
  lassign $box left bottom right top
  if {$bottom < 0.005} { return south }
  if {$top > $height - 0.005} { return north }
  if {$left < 0.005} { return west }
  if {$right > $width - 0.005} { return east }
  return inside
}

# Fail on any warning or error that a tee'd read left in its log
proc clean_log {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  return [regexp -all -inline -line {^.*(WARNING|ERROR|Error|not found|unknown).*$} $text]
}
proc logged_read {log command} {
  tee -file $log -quiet $command
  set problems [clean_log $log]
  if {[llength $problems]} {
    error "[llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
}

# Check that every view exists
set view_files [list $final_db $final_gds $abstract $views/$design.v $views/$design.spef]
foreach mode {func shift mbist} {
  lappend view_files $views/${design}_$mode.sdc
}
foreach corner {slow typical fast} {
  lappend view_files $views/${design}_$corner.lib
}
foreach file $view_files {
  if {![file exists $file]} {
    check 0 files [file tail $file] missing present
  }
}
puts "check: views: reading $views against $final_db"

# Collect the pins, supply taps and cells of the final database
set layout [odb::dbDatabase_create]
odb::read_db $layout $final_db
set block [[$layout getChip] getBlock]
set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_width die_height
set signal_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [box_um $box]
      lappend shapes($name) [list [[$box getTechLayer] getName] $rect]
    }
  }
  if {$type in {POWER GROUND}} {
    set supply_type($name) $type
  } else {
    lappend signal_pins $name
    set direction($name) [string tolower [$bterm getIoType]]
  }
}
set physical_only {}
set layout_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_WELLTAP}
      || [string match sg13g2_decap* [$master getName]]} {
    incr physical_count([$master getName])
  } else {
    incr layout_cells
  }
}
set physical_only [lsort [array names physical_count]]
set layout_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr layout_nets
  }
}
puts "check: views: database has [llength $signal_pins] signal pins, $layout_cells cells besides [join $physical_only {, }]"

# Read the abstract with the technology LEF alone
step lef {
  set abstract_db [odb::dbDatabase_create]
  odb::read_lef $abstract_db $tech_lef
  set abstract_lib [odb::read_lef $abstract_db $abstract]
  if {$abstract_lib eq "NULL"} {
    error "no library read from $abstract"
  }
  set macro [$abstract_lib findMaster $design]
  if {$macro eq "NULL"} {
    error "no macro $design in $abstract"
  }

  # Compare the outline and class
  set size [list [um [$macro getWidth]] [um [$macro getHeight]]]
  check [expr {[same_box $size [list $die_width $die_height]] && $die_left == 0 && $die_bottom == 0}] \
    lef "size" "[join $size { x }] um" "die [join [list $die_width $die_height] { x }] um"
  check [expr {[$macro getType] eq "BLOCK"}] lef "class" [$macro getType] BLOCK

  # Compare the signal pins by name, direction, layer, side and rectangle
  set lef_signals {}
  set lef_supplies {}
  foreach mterm [$macro getMTerms] {
    set name [$mterm getName]
    set lef_shapes($name) {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lef_shapes($name) [list [[$box getTechLayer] getName] [box_um $box]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supplies $name
      set lef_supply_type($name) [$mterm getSigType]
    } else {
      lappend lef_signals $name
      set lef_direction($name) [string tolower [$mterm getIoType]]
    }
  }
  set missing [lsort [missing_from $signal_pins $lef_signals]]
  set extra [lsort [missing_from $lef_signals $signal_pins]]
  check [expr {![llength $missing] && ![llength $extra]}] lef "signal pin names" \
    "[llength $lef_signals] pins, [llength $missing] missing[first $missing], [llength $extra] extra[first $extra]" \
    "[llength $signal_pins] pins"
  set wrong {}
  set sides {}
  foreach name $signal_pins {
    if {![info exists lef_shapes($name)]} {
      continue
    }
    if {[llength $lef_shapes($name)] != 1 || [llength $shapes($name)] != 1} {
      lappend wrong "$name has [llength $lef_shapes($name)] shapes"
      continue
    }
    lassign [lindex $lef_shapes($name) 0] lef_layer lef_rect
    lassign [lindex $shapes($name) 0] layer rect
    set lef_side [side_of $lef_rect $die_width $die_height]
    set side [side_of $rect $die_width $die_height]
    incr side_count($side,$layer)
    if {$lef_direction($name) ne $direction($name)} {
      lappend wrong "$name direction $lef_direction($name) for $direction($name)"
    } elseif {$lef_layer ne $layer} {
      lappend wrong "$name on $lef_layer for $layer"
    } elseif {$lef_side ne $side} {
      lappend wrong "$name on the $lef_side side for $side"
    } elseif {![same_box $lef_rect $rect]} {
      lappend wrong "$name at $lef_rect for $rect"
    }
  }
  foreach key [lsort [array names side_count]] {
    lappend sides "[string map {, { on }} $key] [set side_count($key)]"
  }
  check [expr {![llength $wrong]}] lef "signal pin direction, layer, side, rectangle (within 5 nm)" \
    "[llength $wrong] differ[first $wrong]" [join $sides {, }]

  # Compare the supply taps
  foreach name [lsort [array names supply_type]] {
    set lef_taps [expr {[info exists lef_shapes($name)] ? [lsort $lef_shapes($name)] : {}}]
    set taps [lsort $shapes($name)]
    set layers [lsort -unique [lmap tap $lef_taps {lindex $tap 0}]]
    set matched [expr {[llength $lef_taps] == [llength $taps]}]
    foreach lef_tap $lef_taps tap $taps {
      if {$matched && ([lindex $lef_tap 0] ne [lindex $tap 0] || ![same_box [lindex $lef_tap 1] [lindex $tap 1]])} {
        set matched 0
      }
    }
    set xs [lsort -real -unique [lmap tap $lef_taps {lindex $tap 1 0}]]
    set edges [lmap tap $lef_taps {side_of [lindex $tap 1] $die_width $die_height}]
    check [expr {$matched && [info exists lef_supply_type($name)] && $lef_supply_type($name) eq $supply_type($name)}] \
      lef "supply $name taps" \
      "[llength $lef_taps] on $layers, [llength [lsearch -all $edges north]] north and [llength [lsearch -all $edges south]] south, x from [join $xs {, }] um" \
      "[llength $taps] taps"
  }

  # Check the obstructions layer by layer
  foreach box [$macro getObstructions] {
    set layer [[$box getTechLayer] getName]
    lappend obstruction($layer) [box_um $box]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set covered 0
    if {[info exists obstruction($layer)]} {
      foreach rect $obstruction($layer) {
        if {[same_box $rect [list 0 0 $die_width $die_height]]} {
          set covered 1
        }
      }
    }
    check $covered lef "obstruction on $layer" [expr {$covered ? "whole die" : "not the whole die"}] "die"
  }
  set top_layer TopMetal1
  set top_text "no obstruction"
  if {[info exists obstruction($top_layer)]} {
    set top_text "obstruction [join $obstruction($top_layer) { / }] um over the whole die, the 12 supply pins included"
  }
  note lef "$top_layer" $top_text
  set other_layers [lsort [missing_from [array names obstruction] {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]]
  check [expr {![llength $other_layers]}] lef "obstruction above $top_layer" \
    [expr {[llength $other_layers] ? $other_layers : "none"}] "TopMetal2 left to the chip"
}

# Link the netlist with the kit's slow corner
step netlist {
  read_views slow
  logged_read $out/netlist.log [list read_verilog $views/$design.v]
  logged_read $out/link.log [list link_design $design]
  set netlist_cells [llength [get_cells *]]
  set excluded [join [lmap master $physical_only {format "%s %d" $master $physical_count($master)}] {, }]
  check [expr {$netlist_cells == $layout_cells}] netlist "cells" $netlist_cells "$layout_cells without $excluded"
  set ports {}
  set wrong {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    lappend ports $name
    if {![info exists direction($name)]} {
      lappend wrong "$name not a signal pin"
    } elseif {[get_property $port direction] ne $direction($name)} {
      lappend wrong "$name [get_property $port direction] for $direction($name)"
    }
  }
  set missing [missing_from $signal_pins $ports]
  check [expr {![llength $wrong] && ![llength $missing]}] netlist "ports by name and direction" \
    "[llength $ports] ports, [llength $wrong] differ[first $wrong], [llength $missing] missing[first $missing]" \
    "[llength $signal_pins] signal pins, supply pins [lsort [array names supply_type]] not in the netlist"
  set netlist_nets [llength [get_nets *]]
  note netlist "nets" "$netlist_nets (database: $layout_nets signal nets)"
}

# Annotate the parasitics
# A driver whose net has no load carries no wire, so extraction writes no net for it. Any other
# unannotated driver fails.
step spef {
  logged_read $out/spef.log [list read_spef $views/$design.spef]
  set spef_nets [exec grep -c {^\*D_NET} $views/$design.spef]
  report_parasitic_annotation -report_unannotated > $out/spef_unannotated.txt
  set stream [open $out/spef_unannotated.txt]
  set lines [split [read $stream] \n]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} [join $lines \n] -> partial]} {
    error "no annotation summary in $out/spef_unannotated.txt"
  }
  set loaded {}
  set unloaded 0
  set bare_nets {}
  set no_net 0
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "NULL"} {
      set net {}
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] : 0}]
    if {[llength $net]} {
      lappend bare_nets [get_full_name $net]
    } else {
      incr no_net
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  check [expr {![llength $loaded] && $partial == 0}] spef "nets annotated" \
    "$spef_nets nets in the SPEF, $unannotated unannotated drivers, $no_net on no net and the rest on [llength [lsort -unique $bare_nets]] nets ($unloaded without load, [llength $loaded] with load[first $loaded]), $partial partial" \
    "$netlist_nets netlist nets"
}

# Read each timing model and take its clock-to-output tables
proc output_arcs {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set arcs [dict create]
  set starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
  foreach {whole name} $starts {
    set pin [string range $text {*}$name]
    set body [string range $text [lindex $whole 1] [expr {[lindex $whole 1] + 4000}]]
    regexp {^(.*?)\n    (pin|bus)\(} $body -> body
    if {[regexp {related_pin : "([^"]+)";\s*timing_type : rising_edge;(.*)} $body -> clock tables]} {
      set values {}
      foreach table {cell_rise cell_fall} {
        set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{[^\}]*values\("([^"]+)"\)}]
        if {[regexp $pattern $tables -> numbers]} {
          lappend values {*}[split [string map {" " ""} $numbers] ,]
        }
      }
      dict set arcs $pin [list $clock $values]
    }
  }
  return $arcs
}
set shown_outputs {fault ft_out_valid ft_out_data[0] hreadyout hrdata[0] scan_out[0]}
foreach corner {slow typical fast} {
  step "liberty $corner" {
    set model $views/${design}_$corner.lib
    logged_read $out/liberty_$corner.log [list read_liberty $model]
    set library [sta::find_liberty ${design}_$corner]
    if {$library eq "NULL"} {
      error "no library ${design}_$corner in $model"
    }
    set cells [lmap cell [$library find_liberty_cells_matching * 0 0] {get_name $cell}]
    check [expr {$cells eq $design}] "liberty $corner" "cells" $cells $design
    set cell [$library find_liberty_cell $design]

    # Expand the buses into bits
    set model_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set bit [$members next]
          set model_direction([get_name $bit]) [sta::liberty_port_direction $bit]
          lappend model_pins [get_name $bit]
        }
        $members finish
      } else {
        set model_direction([get_name $port]) [sta::liberty_port_direction $port]
        lappend model_pins [get_name $port]
      }
    }
    $iterator finish
    set model_supplies [lsort [lmap name $model_pins {expr {[info exists supply_type($name)] ? $name : [continue]}}]]
    set model_signals [missing_from $model_pins $model_supplies]
    set wrong {}
    foreach name $model_signals {
      if {![info exists lef_direction($name)]} {
        lappend wrong "$name not in the LEF"
      } elseif {$model_direction($name) ne $lef_direction($name)} {
        lappend wrong "$name $model_direction($name) for $lef_direction($name)"
      }
    }
    set missing [missing_from $lef_signals $model_signals]
    check [expr {![llength $wrong] && ![llength $missing]}] "liberty $corner" "signal pins against the LEF" \
      "[llength $model_signals] pins, [llength $wrong] differ[first $wrong], [llength $missing] missing[first $missing]" \
      "LEF [llength $lef_signals] signal pins"

    # Compare the supply pins with the LEF's power and ground pins
    set supply_text [lmap name $model_supplies {format "%s %s" $name $model_direction($name)}]
    set supply_ok [expr {[llength $model_supplies] == 0}]
    if {!$supply_ok} {
      set supply_ok 1
      foreach name $model_supplies {
        if {$model_direction($name) ni {inout power ground}} {
          set supply_ok 0
        }
      }
    }
    check $supply_ok "liberty $corner" "supply pins" \
      [expr {[llength $model_supplies] ? [join $supply_text {, }] : "none"}] \
      "LEF [join [lmap name $lef_supplies {format "%s inout %s" $name [string tolower $lef_supply_type($name)]}] {, }]"

    set area [get_property [get_lib_cells ${design}_$corner/$design] area]
    set die_area [expr {$die_width * $die_height}]
    check [expr {abs($area - $die_area) < 1.0}] "liberty $corner" "area" [format "%.0f um2" $area] [format "die %.0f um2" $die_area]

    # Take the clock-to-output range of the outputs
    set arcs($corner) [output_arcs $model]
    set all_values {}
    dict for {pin arc} $arcs($corner) {
      lappend all_values {*}[lindex $arc 1]
    }
    set all_values [lsort -real $all_values]
    set text {}
    foreach pin $shown_outputs {
      if {[dict exists $arcs($corner) $pin]} {
        lassign [dict get $arcs($corner) $pin] clock values
        set values [lsort -real $values]
        lappend text [format "%s %.3f to %.3f" $pin [lindex $values 0] [lindex $values end]]
      }
    }
    set outputs [llength [lmap name $lef_signals {expr {$lef_direction($name) eq "output" ? $name : [continue]}}]]
    check [expr {[dict size $arcs($corner)] == $outputs && [llength $all_values]}] "liberty $corner" "clock-to-output arcs" \
      [format "%d outputs, %.3f to %.3f ns over 1 fF to 300 fF; %s" [dict size $arcs($corner)] \
        [lindex $all_values 0] [lindex $all_values end] [join $text {, }]] "$outputs LEF outputs"
  }
}

# Hold the fast model below the slow one, arc by arc and load by load
step "liberty fast against slow" {
  set slower 0
  set compared 0
  set worst {}
  dict for {pin arc} $arcs(fast) {
    set fast_values [lindex $arc 1]
    set slow_values [lindex [dict get $arcs(slow) $pin] 1]
    foreach fast_value $fast_values slow_value $slow_values {
      incr compared
      if {$fast_value eq "" || $slow_value eq "" || $fast_value >= $slow_value} {
        incr slower
        set worst [list "$pin $fast_value for $slow_value"]
      }
    }
  }
  check [expr {$compared > 0 && $slower == 0}] liberty "fast clock-to-output below slow" \
    "$compared table entries, $slower not below[first $worst]" "slow model"
}

# Time each mode at the slow corner on the view's own parasitics
# The timing models are read before the scenes are defined: with several scenes, OpenSTA wants
# a scene for every Liberty file that it reads.
set slow_libs [list $cell_lib(slow)]
foreach master $macro_masters {
  lappend slow_libs $kit/sg13g2_sram/lib/${master}_$macro_corner(slow).lib
}
foreach mode {func shift mbist} {
  step "sdc $mode" {
    logged_read $out/sdc_$mode.log [list read_sdc -mode $mode $views/${design}_$mode.sdc]
  }
}
foreach mode {func shift mbist} {
  step "sdc $mode" {
    define_scene $mode -mode $mode -liberty $slow_libs -spef default
  }
}
foreach mode {func shift mbist} {
  step "sdc $mode" {
    sta::set_cmd_scene [sta::find_scene $mode]
    set clocks [lmap clock [get_clocks -quiet *] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
    check [expr {[llength $clocks] == 2}] "sdc $mode" "clocks" [join $clocks {, }] "clk_core and clk_fabric"
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $mode] max]]
    check [expr {abs($slack) < 1e6}] "sdc $mode" "setup" \
      [format "worst slack %.3f ns at the slow corner (1.08 V, 125 C, kit and SRAM slow Liberty, view SPEF)" $slack] "a constrained path"
  }
}

# Read the stream with KLayout
step gds {
  set report [exec $python scripts/check_views_gds.py $final_gds 2>@1]
  set stream [open $out/gds.log w]
  puts $stream $report
  close $stream
  foreach key {{top cell} bbox instances macros {standard cells}} {
    if {![regexp -line "^gds: $key (.*)$" $report -> gds($key)]} {
      error "no $key line from the GDS read"
    }
  }
  check [expr {$gds(top\ cell) eq $design}] gds "top cell" $gds(top\ cell) $design
  check [same_box $gds(bbox) [list 0 0 $die_width $die_height]] gds "bounding box" "$gds(bbox) um" "die 0 0 $die_width $die_height um"
  check [expr {$gds(macros) == 16}] gds "macro instances" $gds(macros) 16
  check [expr {$gds(standard\ cells) + $gds(macros) == [llength [$block getInsts]]}] gds "cell instances" \
    "$gds(standard\ cells) kit cells and $gds(macros) macros ($gds(instances) top-level instances with the vias)" \
    "[llength [$block getInsts]] instances with fill"
}

# Write the summary
set stream [open $out/views_readback.txt w]
puts $stream [format "%-26s %-48s %-8s %s" View Comparison Result "Found / against"]
foreach row $rows {
  lassign $row view item found expected verdict
  puts $stream [format "%-26s %-48s %-8s %s" $view $item $verdict [expr {$expected eq "" ? $found : "$found / $expected"}]]
}
close $stream
puts "check: views: summary in $out/views_readback.txt"
if {$failures} {
  puts "check: views: FAIL, $failures comparisons failed"
  exit 1
}
puts "check: views: pass"
