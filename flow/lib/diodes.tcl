# Antenna diodes at the macros' pins
#
# check_antennas and repair_antennas see a macro only through its LEF, and they pass nets that break
# the kit's rule in the GDS. By that rule a driver's or a diode's diffusion counts only on the layers
# at and above the one that joins it to the gate. A route that reaches a macro's Metal2 pin on Metal2
# to Metal4 and meets its driver only through Metal5 so charges the macro's input gates with all of
# its lower metal, on top of the macro's own wire, which takes up to 41% of the limit of 200. The same
# holds for a gate that a macro output drives, whose driver lies inside the macro.
#
# So each macro input gets an sg13g2_antennanp beside its pin, just outside the halo, and each gate
# that a macro output drives gets one beside it, before global routing. A route from the pin, or to
# the gate, then meets the diode within a few rows, on the net's lower layers. The procedure adds only
# the diodes that are missing, so that a stage which splits or moves nets can call it again.
# make check-antenna-strict reads the final GDS by the kit's rule.

# The floorplan's halo around each macro, in um
set diode_macro_halo 10.0
# How far a diode may lie from the pin it protects, in um: from a macro pin, the halo and some
# rows beyond it; from a gate, a few sites.
set diode_macro_reach 25.0
set diode_gate_reach 10.0
set diode_master_name sg13g2_antennanp

# Return the middle of an instance terminal's shape, in database units
proc diode_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return whether a net has a diode whose middle lies within a Manhattan distance of a point
proc diode_near {net x y reach} {
  global diode_master_name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $diode_master_name} continue
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Add a diode on a net with its lower left corner at a point, and return it
proc diode_add {net x y} {
  global diode_master_name
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master_name]
  set index [llength [$block getInsts]]
  while {[$block findInst "macro_diode_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master "macro_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# Add the diodes that the macros' pins and the gates that the macros drive lack
# Returns the number of diodes added. The caller legalizes them and connects their supplies.
proc macro_pin_diodes {} {
  global diode_macro_halo diode_macro_reach diode_gate_reach diode_master_name
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master_name]
  if {$master eq "NULL"} {
    error "diodes: no master $diode_master_name"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [ord::microns_to_dbu $diode_macro_halo]
  set macro_reach [ord::microns_to_dbu $diode_macro_reach]
  set gate_reach [ord::microns_to_dbu $diode_gate_reach]
  set added_inputs 0
  set added_gates 0
  set macro_inputs 0
  set driven_gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set direction [$mterm getIoType]
      if {$direction eq "INPUT"} {
        # Beside the pin, outside the halo of the edge that the pin lies on
        incr macro_inputs
        lassign [diode_pin_centre $iterm] x y
        if {[diode_near $net $x $y $macro_reach]} continue
        set edges [list \
          [expr {$x - [$box xMin]}] west \
          [expr {[$box xMax] - $x}] east \
          [expr {$y - [$box yMin]}] south \
          [expr {[$box yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
        switch $edge {
          west  { set location [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]] }
          east  { set location [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]] }
          south { set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] }
          north { set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]] }
        }
        diode_add $net {*}$location
        incr added_inputs
      } elseif {$direction eq "OUTPUT"} {
        # Beside each gate that the output drives
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock]} continue
          if {[[$load_inst getMaster] getName] eq $diode_master_name} continue
          if {[[$load getMTerm] getIoType] ne "INPUT"} continue
          incr driven_gates
          lassign [diode_pin_centre $load] x y
          if {[diode_near $net $x $y $gate_reach]} continue
          diode_add $net [expr {$x - $width / 2}] [expr {$y - $height / 2}]
          incr added_gates
        }
      }
    }
  }
  puts "diodes: $macro_inputs macro inputs, $added_inputs diodes added beside them;\
    $driven_gates gates driven by macros, $added_gates diodes added beside them"
  return [expr {$added_inputs + $added_gates}]
}
