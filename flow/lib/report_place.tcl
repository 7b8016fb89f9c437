# Placed timing at the slow corner

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

# Time the saved database in a fresh session
# The placement session's own figures were 0.09 ns too kind after legalization, since the
# cells that detailed placement moved kept their earlier wire estimates.
open_stage detail_place
read_constraints $timing_mode
set_memory_lead
set_wire_parasitics
estimate_parasitics -placement
report_placed_timing $::env(BUILD_DIR)/detail_place
