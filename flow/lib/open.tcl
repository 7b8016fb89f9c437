# Flow session helpers

# Read the kit's LEF and the timing views of one corner
proc read_views {corner} {
  global tech_lef cell_lef kit macro_masters cell_lib macro_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_liberty $cell_lib($corner)
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
  }
}

# Open a stage's database with the slow corner's views
proc open_stage {stage} {
  global design flow_threads
  set_thread_count $flow_threads
  read_views slow
  read_db $::env(BUILD_DIR)/$stage/$design.odb
}

# Write the stage's database
proc save_stage {stage} {
  global design
  file mkdir $::env(BUILD_DIR)/$stage
  write_db $::env(BUILD_DIR)/$stage/$design.odb
}

# Read a mode's constraints and stop on any that match nothing
# OpenSTA only warns about an object that a command does not find, so the log of the read is scanned.
proc read_constraints {mode} {
  set log $::env(BUILD_DIR)/sdc_$mode.log
  tee -file $log -quiet [list read_sdc constraints/$mode.sdc]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set missing [regexp -all -inline -line {^.*(not found|matches nothing|no .* objects).*$} $text]
  if {[llength $missing]} {
    puts $text
    error "constraints/$mode.sdc names objects that do not exist"
  }
}

# Connect every cell's supply pins
# The rules live in the database, but a stage that reads a DEF loses them, so each stage that
# adds cells after routing states them again.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

# Set the wire parasitics that every estimate uses
# Measured on the block's first routed and extracted layout: 976 pF and 15.2 Mohm on 6.09 m of
# wire, or 0.16 fF and 2.5 ohm per um with the vias. The technology LEF's Metal3 alone gives
# 0.092 fF and 0.52 ohm, with which the estimates came out 2.5 ns kind of the extracted slack.
# A session with both corners gives each its own RC, and a session of the slow corner alone takes
# maximum RC.
proc set_wire_parasitics {} {
  global rc_scale
  if {[info exists ::timing_corners] && [sta::find_scene fast] ne "NULL"} {
    foreach corner $::timing_corners {
      set_wire_rc -signal -corner $corner -resistance 2.5e-3 -capacitance [expr {1.6e-4 * $rc_scale($corner)}]
    }
  } else {
    set_wire_rc -signal -resistance 2.5e-3 -capacitance [expr {1.6e-4 * $rc_scale(slow)}]
  }
  set_wire_rc -clock -layer Metal5
}

# Hold every data net to the flow's slew target
# The cells' own limit allows 2.5 ns at the slow corner, where a weak driver on a long net costs
# over a nanosecond in a single stage. The target applies to repair only and stays out of the SDC.
proc set_data_slew_target {} {
  set_max_transition $::data_slew_target [current_design]
}

# Write a copy of a nominal SPEF at a corner's RC
# The kit's extraction rules are nominal only. A corner's copy scales the capacitance unit, which
# is how sign-off times maximum and minimum RC.
proc write_corner_spef {nominal copy scale} {
  set source [open $nominal]
  set target [open $copy w]
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF\s*$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $target $line
  }
  if {!$found} {
    close $source
    close $target
    error "no *C_UNIT 1 PF line in the header of $nominal"
  }
  fcopy $source $target
  close $source
  close $target
}

# Read a nominal SPEF into every corner at that corner's RC
proc read_corner_spef {nominal} {
  global rc_scale
  foreach corner $::timing_corners {
    set copy [file rootname $nominal]_$corner.spef
    write_corner_spef $nominal $copy $rc_scale($corner)
    read_spef -corner $corner $copy
  }
}

# Time the macros' clock pins with the clock tree's lead
# Placement times ideal clocks, and without the lead its repair left the bank inputs 0.5 ns
# short of what the routed clock gives them.
proc set_memory_lead {} {
  set_clock_latency [expr {-$::memory_lead}] [get_pins -quiet {*/A_CLK */B_CLK}]
}

# Setup margins by stage
# The global routes' estimate read run 107's worst path 0.43 ns kind of its extraction. The ECO
# stage aims at a small positive slack on its own extraction, which takes maximum RC as sign-off
# does. Placement repairs without a margin: with 0.3 ns its sizing ended 18 ps and 63 ns
# of TNS worse on run 107's placement (run 110).
set route_setup_margin 0.3
set eco_setup_target 0.08

# Write the placed timing reports of a stage
proc report_placed_timing {reports} {
  file delete $reports/timing.rpt
  foreach command {
    {report_worst_slack -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_tns -digits 3}
    {report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}
    {report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $reports/timing.rpt -append -quiet $command
  }
  tee -file $reports/endpoints.rpt -quiet {report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end -digits 3}
  tee -file $reports/design.rpt -quiet {report_design_area}
  tee -file $reports/design.rpt -append -quiet {report_cell_usage}
  puts [format "timing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
