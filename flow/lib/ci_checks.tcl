# Flow gates on a placed database

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

set mode $::env(TIMING_MODE)
set stage global_place
open_stage $stage
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "checks: FAIL $message"
  incr failures
}

# Read the mode's constraints, which stops on any that match nothing
puts "checks: reading constraints/$mode.sdc"
read_constraints $mode
set_wire_parasitics
estimate_parasitics -placement

# Check that every endpoint is constrained
set report $::env(BUILD_DIR)/$stage/check_setup_$mode.rpt
tee -file $report -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  puts $text
  fail "check_setup in mode $mode reports unconstrained endpoints, unclocked registers or loops"
} else {
  puts "checks: every endpoint constrained in mode $mode"
}

# Check that each macro is placed, fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "checks: [llength $macros] macros checked"

# Check that every supply pin is on its net and that both grids are connected
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
puts "checks: $supply_pins supply pins checked"
# Cells are not legal yet, so the grid check leaves out all but the fixed instances.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid on $net: $message"
  }
}

if {$failures} {
  error "checks: $failures failures in mode $mode"
}
puts "checks: all passed in mode $mode"
