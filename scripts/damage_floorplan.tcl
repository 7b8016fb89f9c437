# Damaged floorplan for the floorplan check

source flow/lib/macros.tcl

read_db $::env(DAMAGE_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set damage $::env(DAMAGE)
puts "damage: $damage on a copy of $::env(DAMAGE_SOURCE)"

# Move a pin box to another place or layer
proc move_pin {name layer x0 y0 x1 y1} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set old [format "%s %.2f %.2f" [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  puts [format "damage: %s moved from %s to %s %.2f %.2f" $name $old $layer [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}

if {$damage eq "outline"} {
  # Grow the die by one row to the north
  set die [$block getDieArea]
  set row [ord::microns_to_dbu 3.78]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
  puts "damage: die height [ord::dbu_to_microns [$die dy]] um raised by one row"
} elseif {$damage eq "orientation"} {
  # Turn data bank 0 from MXR90 to R270 in place, which keeps its pins facing west
  foreach name [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] {
    if {[pipeline_of $name] >= 0 || [index_after $name bank] != 0} continue
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
    puts "damage: $name turned R270"
  }
} elseif {$damage eq "pins"} {
  # Move an AHB pin north, a feed-through output to Metal4 and a VDD tap to Metal5
  set die [$block getDieArea]
  foreach {name layer} {hsel Metal4 ft_out_data[7] Metal4 VDD Metal5} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$name eq "hsel"} {
      set corners [list [$box xMin] [expr {[$die yMax] - [$box getDY]}] [$box xMax] [$die yMax]]
    }
    move_pin $name $layer {*}$corners
  }

  # Add a port that no interface lists
  set net [odb::dbNet_create $block spare]
  set bterm [odb::dbBTerm_create $net spare]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {[$die xMin] + [ord::microns_to_dbu 100.0]}]
  odb::dbBox_create $bpin [$tech findLayer Metal4] $x 0 [expr {$x + [ord::microns_to_dbu 0.3]}] [ord::microns_to_dbu 1.0]
  $bpin setPlacementStatus FIRM
  puts "damage: port spare added on the south edge"
} elseif {$damage eq "chain"} {
  # Cut chain 3 at the scan input of its first flop
  set net [[$block findBTerm {scan_in[3]}] getNet]
  set load ""
  for {set step 0} {$step < 10 && $load eq ""} {incr step} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set load $iterm
      } else {
        set net [[[$iterm getInst] findITerm X] getNet]
      }
      break
    }
  }
  $load disconnect
  puts "damage: SCD of [[$load getInst] getName] cut from chain 3"
} else {
  error "damage: unknown damage $damage"
}

write_db $::env(DAMAGED_DB)
puts "damage: wrote $::env(DAMAGED_DB)"
