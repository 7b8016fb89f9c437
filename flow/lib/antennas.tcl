# Antenna reading and repair for the routed database
#
# The procedures of the antenna ECO stage (flow/lib/antenna_eco.tcl), which explains the reading.
# They use diode_pin_centre and diode_master_name of flow/lib/diodes.tcl.

# The kit's antenna limits without a diode: Ant.b (cumulative metal) and Ant.d (cumulative via)
set antenna_metal_limit 200.0
set antenna_via_limit 20.0
# The share of a limit at which a pin is repaired
set antenna_margin 0.95
# The share of the metal limit at which a net is read pin by pin
set antenna_screen 0.85

# Read each pin's gate area, and each macro input's own wire, from the kit's LEF
# Returns a dict of "master/pin" to {gate_area macro_car}.
proc antenna_pin_models {} {
  global cell_lef kit macro_masters
  set models [dict create]
  set files [list $cell_lef]
  foreach master $macro_masters {
    lappend files $kit/sg13g2_sram/lef/$master.lef
  }
  foreach file $files {
    set stream [open $file]
    set master ""
    set pin ""
    foreach line [split [read $stream] \n] {
      if {[regexp {^MACRO (\S+)} $line -> master]} continue
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
      if {[regexp {^\s*ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
        if {$master eq "" || $pin eq ""} {
          error "antenna: ANTENNAGATEAREA outside a pin in $file"
        }
        set key $master/$pin
        set car [expr {[dict exists $models $key] ? [lindex [dict get $models $key] 1] : 0.0}]
        dict set models $key [list $area $car]
      } elseif {[regexp {^\s*ANTENNAMAXAREACAR ([0-9.]+)} $line -> car]} {
        set key $master/$pin
        set area [expr {[dict exists $models $key] ? [lindex [dict get $models $key] 0] : 0.0}]
        dict set models $key [list $area $car]
      }
    }
    close $stream
  }
  if {[dict size $models] == 0} {
    error "antenna: no antenna values in the kit's LEF"
  }
  return $models
}

# Return the input pins of a net as a list of {iterm key}
proc antenna_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    lappend inputs [list $iterm "[[[$iterm getInst] getMaster] getName]/[$mterm getName]"]
  }
  return $inputs
}

# Return the nets whose routed metal could bring a pin to the screen
proc antenna_screen_nets {models} {
  global antenna_metal_limit antenna_screen reports
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file $reports/wire_length.csv
  tee -file /dev/null -quiet [list report_wire_length -net * -detailed_route -verbose -file $file]
  set stream [open $file]
  set header [gets $stream]
  set columns [split [string trim $header] " "]
  set widths {}
  foreach column [lrange $columns 5 end] {
    if {![regexp {^(.+)_wl$} $column -> name]} {
      error "antenna: unparsed column '$column' in $file"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "antenna: no layer $name in the technology"
    }
    lappend widths [ord::dbu_to_microns [$layer getWidth]]
  }
  set nets {}
  set read 0
  while {[gets $stream line] >= 0} {
    set fields [split [string trim $line] " "]
    if {[llength $fields] != [llength $columns] || [lindex $fields 0] ne "drt:"} {
      error "antenna: unparsed line '$line' in $file"
    }
    incr read
    set net [$block findNet [lindex $fields 1]]
    if {$net eq "NULL"} {
      error "antenna: no net [lindex $fields 1] in the database"
    }
    if {[$net isSpecial]} continue
    set area 0.0
    foreach length [lrange $fields 5 end] width $widths {
      set area [expr {$area + $length * $width}]
    }
    # A non-default rule widens the wire: count it at twice the width
    if {[$net getNonDefaultRule] ne "NULL"} {
      set area [expr {2.0 * $area}]
    }
    foreach input [antenna_inputs $net] {
      lassign $input iterm key
      if {![dict exists $models $key]} continue
      lassign [dict get $models $key] gate car
      if {$gate <= 0.0} continue
      if {$area / $gate + $car >= $antenna_screen * $antenna_metal_limit} {
        lappend nets $net
        break
      }
    }
  }
  close $stream
  if {$read == 0} {
    error "antenna: no net in $file"
  }
  return $nets
}

# Read a net's pins as the kit's rule reads them
# Returns a list of {iterm metal_ratio metal_layer via_ratio} for its input pins: the cumulative
# ratio at the highest layer that no diffusion joins, with a macro input's own wire added.
proc antenna_read_net {net models} {
  tee -variable text -quiet [list check_antennas -verbose -net [$net getName]]
  set found {}
  set blocks [regexp -all -inline -indices -line {^  Pin: +\S+ \(\S+\)$} $text]
  set pins [regexp -all -inline -line {^  Pin: +(\S+) \((\S+)\)$} $text]
  set starts {}
  foreach range $blocks {
    lappend starts [lindex $range 0]
  }
  lappend starts [string length $text]
  set index 0
  foreach {all name master} $pins {
    set body [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    incr index
    set slash [string last / $name]
    set inst_name [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]
    set pin_name [string range $name [expr {$slash + 1}] end]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "antenna: no instance for the pin $name of [$net getName]"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "antenna: no pin $pin_name on [$inst getName]"
    }
    set car 0.0
    set key $master/$pin_name
    if {[dict exists $models $key]} {
      set car [lindex [dict get $models $key] 1]
    }
    set metal 0.0
    set metal_layer ""
    set via 0.0
    set layers 0
    foreach {all layer ratio required} [regexp -all -inline \
        {Layer: (\S+)\n[^\n]*Partial area ratio:[^\n]*\n[^\n]*Required ratio:[^\n]*\(Gate area\) *\n[^\n]*Cumulative area ratio: +([0-9.]+)\n[^\n]*Required ratio: +([0-9.]+) \(Cumulative area\)} $body] {
      incr layers
      if {[string match *Metal* $layer]} {
        if {$required > 0.0 && $required <= $::antenna_metal_limit} {
          set metal [expr {$ratio + $car}]
          set metal_layer $layer
        }
      }
    }
    foreach {all layer partial gate_required ratio} [regexp -all -inline \
        {Layer: ((?:Top)?Via\S*)\n[^\n]*Partial area ratio: +([0-9.]+)\n[^\n]*Required ratio: +([0-9.]+) \(Gate area\) *\n[^\n]*Cumulative area ratio: +([0-9.]+)} $body] {
      if {$gate_required > 0.0 && $gate_required <= $::antenna_via_limit} {
        set via $ratio
      }
    }
    if {$layers == 0} {
      error "antenna: no layer read for the pin $name of [$net getName]"
    }
    lappend found [list $iterm $metal $metal_layer $via]
  }
  if {[llength $pins] == 0 && [llength [antenna_inputs $net]] > 0} {
    error "antenna: no pin read for [$net getName]"
  }
  return $found
}

# Return the pins at or above the margin, as a list of {iterm net metal layer via}
proc antenna_flagged {models round} {
  global antenna_metal_limit antenna_via_limit antenna_margin reports
  set nets [antenna_screen_nets $models]
  set flagged {}
  set stream [open $reports/round_$round.rpt w]
  puts $stream "# Antenna ECO round $round: pins read pin by pin on [llength $nets] nets; ratio as the kit's rule reads it"
  puts $stream "# pin net metal_ratio layer via_ratio"
  set lines {}
  foreach net $nets {
    foreach pin [antenna_read_net $net $models] {
      lassign $pin iterm metal layer via
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend lines [list $metal [format "%s %s %.1f %s %.2f" $name [$net getName] $metal $layer $via]]
      if {$metal >= $antenna_margin * $antenna_metal_limit || $via >= $antenna_margin * $antenna_via_limit} {
        lappend flagged [list $iterm $net $metal $layer $via]
      }
    }
  }
  foreach line [lsort -real -decreasing -index 0 $lines] {
    puts $stream [lindex $line 1]
  }
  close $stream
  puts [format "antenna: round %s, %d nets read, %d pins at or above %.0f%% of a limit" \
    $round [llength $nets] [llength $flagged] [expr {100 * $antenna_margin}]]
  return $flagged
}

# Return each signal net's pins, masters and places
proc antenna_net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Add a diode on a net with its lower left corner at a point, and return it
proc antenna_diode_add {net x y} {
  global diode_master_name
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master_name]
  set index 0
  while {[$block findInst "antenna_diode_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master "antenna_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}
