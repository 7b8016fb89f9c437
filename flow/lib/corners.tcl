# Two-corner sessions

set timing_corners {slow fast}

# Read the timing views of every corner
proc read_corner_liberty {} {
  global kit macro_masters cell_lib macro_corner timing_corners
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $macro_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
    }
  }
}

# Read the kit's LEF
proc read_kit_lef {} {
  global tech_lef cell_lef kit macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# Read the kit's LEF and the timing views of every corner
proc read_corner_views {} {
  read_corner_liberty
  read_kit_lef
}

# Open a stage's database with both corners
proc open_corner_stage {stage} {
  global design flow_threads
  set_thread_count $flow_threads
  read_corner_views
  read_db $::env(BUILD_DIR)/$stage/$design.odb
}

# Read the flow's constraints
# The functional constraints are read with the test controls and the BIST enable left free, so
# that repair also sees the scan shift paths and the macros' BIST pins, which sign-off times in
# the shift and mbist modes.
proc read_flow_constraints {} {
  global timing_mode
  read_constraints $timing_mode
  unset_case_analysis [get_ports {test_mode scan_en}]
  unset_case_analysis [get_pins -hierarchical {*.bist_en$_DFF_P_/Q}]
}

# Keep the cells that the kit reserves out of repair
proc set_flow_dont_use {} {
  global dont_use_cells
  foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells $cell]
  }
}

# Return a corner's worst slack or total negative slack in ns
proc corner_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}
proc corner_tns {corner min_max} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]]
}

# Write the timing reports of a stage at both corners
proc report_corner_timing {reports} {
  global timing_corners
  file delete $reports/timing.rpt
  foreach corner $timing_corners {
    foreach command [list \
      "report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3" \
      "report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 3" \
      "report_clock_skew -scenes $corner -digits 3"] {
      tee -file $reports/timing.rpt -append -quiet $command
    }
  }
  tee -file $reports/timing.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $reports/design.rpt -quiet {report_design_area}
  tee -file $reports/design.rpt -append -quiet {report_cell_usage}
  foreach corner $timing_corners {
    puts [format "timing: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
      [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
  }
}
