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

  # Rule values against the layers' minimum, on every routing layer that the rule covers
  array unset layer_width
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set layer_name [$layer getName]
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    set layer_width($layer_name) $width
    if {$width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing]} {
      fault "$name: rule $rule_name gives $layer_name width [um $width] and spacing [um $spacing] um, under twice [um [$layer getWidth]] and [um [$layer getSpacing]] um"
    }
  }

  # Drawn segments
  # A segment narrower than the rule is allowed only where it meets a pin of the net, as the
  # router tapers to a pin.
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fault "$name is not routed"
    continue
  }
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  foreach port [$net getBTerms] {
    lappend pin_boxes [$port getBBox]
  }
  set length 0
  set layers_used {}
  set tapered 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer_name [[$shape getTechLayer] getName]
      set drawn [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {$length + max([$shape getDX], [$shape getDY]) - $drawn}]
      if {$layer_name ni $layers_used} {
        lappend layers_used $layer_name
      }
      if {![info exists layer_width($layer_name)]} {
        fault "$name: a segment on $layer_name, which rule $rule_name does not cover"
        continue
      }
      if {$drawn >= $layer_width($layer_name)} continue
      set at_pin 0
      foreach box $pin_boxes {
        if {[$shape xMin] <= [$box xMax] && [$box xMin] <= [$shape xMax] && [$shape yMin] <= [$box yMax] && [$box yMin] <= [$shape yMax]} {
          set at_pin 1
        }
      }
      if {$at_pin} {
        incr tapered
      } else {
        fault "$name: a $layer_name segment [um $drawn] um wide at ([um [$shape xMin]], [um [$shape yMin]]), away from any pin"
      }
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
