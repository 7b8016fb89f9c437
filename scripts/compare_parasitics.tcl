# Worst slack on each parasitics file

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

# Report progress and failures
proc say {message} {
  puts "compare-parasitics: $message"
  flush stdout
}
proc fail {message} {
  puts "compare-parasitics: FAIL $message"
  exit 1
}

set final_db $::env(COMPARE_DB)
set signoff_dir $::env(COMPARE_SIGNOFF)
set spef $::env(COMPARE_SPEF)
foreach path [list $final_db $spef $signoff_dir/timing/func/slow_1p08V_125C/sta.tcl] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# Read the Liberty list that sign-off's slow session read
set stream [open $signoff_dir/timing/func/slow_1p08V_125C/sta.tcl]
set script_text [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $script_text -> libraries] || ![llength $libraries]} {
  fail "no Liberty list in sign-off's slow session"
}
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach library $libraries {
  read_liberty $library
}
read_db $final_db

# Time func mode at the slow corner on the given parasitics
say "reading $spef"
read_spef $spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
say [format "%s: setup WNS %.4f ns, TNS %.4f ns, %d failing endpoints, hold WNS %.4f ns" [file tail $spef] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $failing \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4 > $::env(COMPARE_REPORT)
