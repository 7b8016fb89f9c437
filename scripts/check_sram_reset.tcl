# SRAM input reset check

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set reset_ports $::env(RESET_PORTS)

# Follow a net back through buffers to a tie-high cell
proc tied_high {net} {
  for {set step 0} {$step < 20} {incr step} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_tiehi"} {
      return 1
    }
    if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

# Tell whether a net is driven by a tie cell
proc tied {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  return [regexp {^sg13g2_tie(hi|lo)$} [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]
}

set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macros]} {
  puts "check_sram_reset: FAIL no RM_IHPSG13 macro in the netlist"
  exit 1
}

set traced 0
set registers [dict create]
set faults {}
set ports [dict create]
set tied_pins 0
set macro_outputs [dict create]
foreach macro $macros {
  set macro_name [get_full_name $macro]

  # Every input but the clocks
  set pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![string match *CLK [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  incr traced [llength $pins]

  # Classify the start of each path into those pins
  foreach start [get_fanin -to $pins -flat -startpoints_only] {
    set start_name [get_full_name $start]
    set cell [get_cells -quiet -of_objects $start]
    if {![llength $cell]} {
      dict incr ports $start_name
      if {$start_name in $reset_ports} {
        lappend faults "$macro_name takes reset port $start_name through logic"
      }
      continue
    }
    set master [get_property $cell ref_name]
    set cell_name [get_full_name $cell]
    if {$cell_name eq $macro_name} {
      if {[tied [get_nets -of_objects $start]]} {
        incr tied_pins
      } else {
        lappend faults "$start_name has no driver"
      }
    } elseif {[string match RM_IHPSG13_* $master]} {
      dict set macro_outputs $cell_name 1
    } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
      if {[dict exists $registers $cell_name]} continue
      dict set registers $cell_name 1
      foreach async {RESET_B SET_B} {
        set pin [get_pins -quiet $cell_name/$async]
        if {[llength $pin] && ![tied_high [get_nets -of_objects $pin]]} {
          set net [get_full_name [get_nets -of_objects $pin]]
          lappend faults "$cell_name ($master) reaches $macro_name with $async on $net"
        }
      }
    } else {
      lappend faults "$start_name ($master) starts a path into $macro_name and is neither a register, a macro nor a port"
    }
  }
  puts "check_sram_reset: $macro_name: [llength $pins] input pins traced"
}

puts "check_sram_reset: [llength $macros] macros, $traced input pins, $tied_pins of them tied"
puts "check_sram_reset: [dict size $registers] registers in their fan-in, [dict size $macro_outputs] macro outputs, ports [join [dict keys $ports] {, }]"
foreach fault [lrange $faults 0 19] {
  puts "check_sram_reset: $fault"
}
if {[llength $faults]} {
  puts "check_sram_reset: FAIL [llength $faults] asynchronous resets or unclassified starts reach SRAM inputs"
  exit 1
}
puts "check_sram_reset: PASS"
