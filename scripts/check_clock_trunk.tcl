# Clock trunk rule check

if {[info exists ::env(TRUNK_ODB)] && $::env(TRUNK_ODB) ne ""} {
  read_db $::env(TRUNK_ODB)
} else {
  foreach lef $::env(TRUNK_LEFS) {
    read_lef $lef
  }
  read_def $::env(TRUNK_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults {}

proc fault {message} {
  lappend ::faults $message
  puts "check_clock_trunk: $message"
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Buffers, inverters and delay cells that a trunk may pass
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} $master]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Longest reach of a router taper from a pin, in um
set taper_reach 3.0

# Trunk nets of each clock
# The trunk runs from the clock pin through single buffers and splits once into east and west
# halves, so it continues through every net with at most two loads, all of them buffers. The
# first net with more loads feeds the first branch buffers and is the last trunk net.
set trunk_nets {}
foreach port_name $::env(TRUNK_CLOCKS) {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "no clock port $port_name"
    continue
  }
  set pending [list [$port getNet]]
  set count 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend trunk_nets $net
    incr count
    set sinks [loads $net]
    if {[llength $sinks] > 2} continue
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {![pass_through $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  puts "check_clock_trunk: $port_name: $count trunk nets"
}

# Rule and drawn width of each trunk net
foreach net $trunk_nets {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    fault "$name has no non-default rule"
    continue
  }
  set rule_name [$rule getName]

  # Drawn segments
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fault "$name is not routed"
    continue
  }
  set segments {}
  set length 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set taper [expr {[$path cget -rule] eq "NULL"}]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set drawn [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {$length + max([$shape getDX], [$shape getDY]) - $drawn}]
      lappend segments [list [[$shape getTechLayer] getName] $drawn [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $taper]
    }
  }
  set layers_used [lsort -unique [lmap segment $segments {lindex $segment 0}]]

  # Rule values against the minimum of each layer that the net is drawn on
  array unset layer_width
  foreach layer_name $layers_used {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      fault "$name: rule $rule_name does not cover $layer_name"
      continue
    }
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    set layer_width($layer_name) $width
    if {$width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing]} {
      fault "$name: rule $rule_name gives $layer_name width [um $width] and spacing [um $spacing] um, under twice [um [$layer getWidth]] and [um [$layer getSpacing]] um"
    }
  }

  # Segments narrower than the rule
  # One is allowed where it meets a pin of the net, or where the router marked its path as a
  # taper and it lies within taper_reach of a pin. Run 112's taper into clock_branch_1 turned a
  # corner 0.46 um short of the pin, so its second leg touched no pin.
  set reach [ord::microns_to_dbu $taper_reach]
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tapered 0
  foreach segment $segments {
    lassign $segment layer_name drawn x0 y0 x1 y1 taper
    if {![info exists layer_width($layer_name)] || $drawn >= $layer_width($layer_name)} continue
    set at_pin 0
    foreach box $pin_boxes {
      lassign $box px0 py0 px1 py1
      if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
        set at_pin 1
      }
      if {$taper && $x0 >= $px0 - $reach && $x1 <= $px1 + $reach && $y0 >= $py0 - $reach && $y1 <= $py1 + $reach} {
        set at_pin 1
      }
    }
    if {$at_pin} {
      incr tapered
    } else {
      fault "$name: a $layer_name segment [um $drawn] um wide at ([um $x0], [um $y0]), [expr {$taper ? "a taper" : "not a taper"}] away from any pin"
    }
  }
  puts "check_clock_trunk: $name: rule $rule_name, [um $length] um on [join $layers_used {, }], $tapered segments tapered at pins"
}

if {![llength $trunk_nets]} {
  fault "no trunk net found"
}
if {[llength $faults]} {
  puts "check_clock_trunk: FAIL [llength $faults] faults"
  exit 1
}
puts "check_clock_trunk: PASS"
