# Supply net shapes for the current-density check

# Either a database, or the technology LEF and a DEF
if {[info exists ::env(SHAPES_ODB)] && $::env(SHAPES_ODB) ne ""} {
  read_db $::env(SHAPES_ODB)
} else {
  read_lef $::env(SHAPES_LEF)
  read_def $::env(SHAPES_DEF)
}
set block [ord::get_db_block]
set out [open $::env(SHAPES_OUT) w]
puts $out "units\t[$block getDbUnitsPerMicron]"

proc box_line {args} {
  puts $::out [join $args \t]
}

# Special wires, the metal of their vias, and cut arrays
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  lappend supplies $name
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        box_line wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        set x0 [expr {[$part xMin] + $x}]
        set y0 [expr {[$part yMin] + $y}]
        set x1 [expr {[$part xMax] + $x}]
        set y1 [expr {[$part yMax] + $y}]
        if {[$layer getType] eq "CUT"} {
          lappend cuts [list [$layer getName] $x0 $y0 $x1 $y1]
        } else {
          box_line wire $name [$layer getName] $x0 $y0 $x1 $y1 via-metal
        }
      }
      if {![llength $cuts]} {
        error "supply_shapes: a via of $name at $x $y has no cut"
      }
      set cut_layer [lindex $cuts 0 0]
      set x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
      set y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 2}]]
      set x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
      set y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 4}]]
      box_line via $name $cut_layer $x0 $y0 $x1 $y1 [llength $cuts]
    }
  }

  # Block pins, which sign-off turns into wires
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        box_line wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] port
      }
    }
  }
}
puts "supply_shapes: nets [join $supplies {, }]"

# Supply pins of cells and macros, in master coordinates, and the placed instances
set masters {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  if {![llength $nets]} continue
  if {![dict exists $masters $master_name]} {
    dict set masters $master_name 1
    box_line master $master_name [$master getWidth] [$master getHeight] [expr {[$master isBlock] ? "macro-pin" : "cell-pin"}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getType] ne "ROUTING"} continue
          box_line term $master_name [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  set bbox [$inst getBBox]
  box_line inst [$inst getName] $master_name [$inst getOrient] [$bbox xMin] [$bbox yMin] {*}$nets
  incr placed
}
close $out
puts "supply_shapes: [dict size $masters] masters, $placed instances with supply pins"
