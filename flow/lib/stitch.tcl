# Scan chain stitching by placement

# Return the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Tell whether a register may end a chain
# A synchronizer's first stage may not: its D comes from another clock's register, a port or a
# constant, and the chain's last register drives scan_out.
proc may_end_chain {inst source} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $name]} {
      return 0
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && [string match sg13g2_*df* $name] && [clock_source $clock] ne $source} {
      return 0
    }
  }
  return 1
}

# Order registers in a serpentine over horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Stitch the scan flops of each clock into its chains, balanced and ordered by location
# chains is a list of clock port and chain count; scan_in[n] and scan_out[n] are numbered in that order.
proc stitch_chains {chains enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  # Sort the scan flops by clock
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    lappend flops($source) $inst
    [$inst findITerm SCE] connect $enable
  }

  set chain 0
  foreach {source count} $chains {
    if {![info exists flops($source)]} {
      error "stitch: no scan flops on $source"
    }

    # Split into strips across the die, then run each strip in a serpentine
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops($source) {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $total / $count}]
      set last [expr {($strip + 1) * $total / $count - 1}]
      set members [serpentine [lrange $by_x $first $last] [ord::microns_to_dbu 40]]

      # Keep a synchronizer's first stage off the end
      for {set end [expr {[llength $members] - 1}]} {$end > 0} {incr end -1} {
        if {[may_end_chain [lindex $members $end] $source]} break
      }
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

      # Connect scan_in, each Q to the next SCD, and the last Q to scan_out
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$q getNet]
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      $out disconnect
      $out connect $previous
      puts [format "stitch: chain %d on %s, %d flops, ends at %s" $chain $source [llength $members] [[lindex $members end] getName]]
      incr chain
    }
  }
}
