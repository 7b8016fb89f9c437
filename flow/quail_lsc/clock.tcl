# Quail-LSC clock structure

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# Clock cells
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set tree_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set region_width_max 350.0
set fanout_max 8

set lead_tolerance 0.07

# Place a buffer and return the net that it drives
# The net takes the buffer's name with a suffix, since a net and an instance of one name make
# the parasitics file ambiguous.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Return the middle of a pin's shape in um
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the sinks of the core clock
set port_net [[$block findBTerm clk_core] getNet]
lassign [pin_centre [lindex [[$block findBTerm clk_core] getBPins] 0]] root_x root_y
set register_pins {}
set memory_pins [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend memory_pins [$inst getName] $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "clock: clk_core reaches [llength $register_pins] registers and [dict size $memory_pins] macros"

# Find the macro columns
# Turned macros (register file columns and data banks) stand full height, so the gaps between
# their x spans are the logic bands of the floorplan. A gap too narrow for logic, such as the
# one between two data banks back to back, belongs to the column.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set box [$inst getBBox]
  lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set band_width_min 20.0
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {[llength $columns] && $low <= [lindex $columns end 1] + $band_width_min} {
    lset columns end 1 [expr {max($high, [lindex $columns end 1])}]
  } else {
    lappend columns [list $low $high]
  }
}

# Find the channel between the two data bank pairs
# The column that holds the clock pin's x is the data bank column, and its widest vertical gap
# is the channel where the trunk branches east and west.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMin]] <= $root_x && [ord::dbu_to_microns [$box xMax]] >= $root_x} {
    lappend bank_boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set bank_boxes [lsort -real -index 0 $bank_boxes]
set junction_y [expr {($core_south + $core_north) / 2}]
set widest 0.0
for {set index 1} {$index < [llength $bank_boxes]} {incr index} {
  set gap_south [lindex $bank_boxes [expr {$index - 1}] 1]
  set gap_north [lindex $bank_boxes $index 0]
  if {$gap_north - $gap_south > $widest} {
    set widest [expr {$gap_north - $gap_south}]
    set junction_y [expr {($gap_south + $gap_north) / 2}]
  }
}

# Lay out the regions
# Each band between columns gets one branch buffer per region_width_max of its width, on the
# branch line; the data bank column gets one of its own at the junction.
set branch_xs {}
for {set index 1} {$index < [llength $columns]} {incr index} {
  set band_west [lindex $columns [expr {$index - 1}] 1]
  set band_east [lindex $columns $index 0]
  set count [expr {int(ceil(($band_east - $band_west) / $region_width_max))}]
  set width [expr {($band_east - $band_west) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    lappend branch_xs [expr {$band_west + ($part + 0.5) * $width}]
  }
}
lappend branch_xs $root_x
set branch_xs [lsort -real $branch_xs]

# Place the root and the junction
# The root stands at the clock pin on the south edge. Its trunk runs north past the south data
# bank pair to two junction buffers in the channel, one for each half of the die.
set root_y [expr {$core_south + $row_height}]
set trunk_net [clock_buffer clock_root $trunk_buffer $root_x $root_y $port_net]
foreach iterm [concat $register_pins {*}[dict values $memory_pins]] {
  $iterm disconnect
}
set trunk_nets [list $port_net $trunk_net]
foreach side {west east} offset {-4.0 4.0} {
  set half($side) [clock_buffer clock_junction_$side $trunk_buffer [expr {$root_x + $offset}] $junction_y $trunk_net]
  lappend trunk_nets $half($side)
}
puts [format "clock: root at %.1f %.1f um, junction at %.1f um north" $root_x $root_y $junction_y]

# Place the branch buffers on the branch line
set region_nets {}
set index 0
foreach x $branch_xs {
  set side [expr {$x <= $root_x ? "west" : "east"}]
  set net [clock_buffer clock_branch_$index $trunk_buffer $x [expr {$junction_y + $row_height}] $half($side)]
  lappend region_nets $net
  set region_count($index) 0
  incr index
}

# Connect each register to the branch nearest in x
proc nearest_branch {x} {
  global branch_xs
  set nearest 0
  for {set index 1} {$index < [llength $branch_xs]} {incr index} {
    if {abs($x - [lindex $branch_xs $index]) < abs($x - [lindex $branch_xs $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}
foreach iterm $register_pins {
  set nearest [nearest_branch [lindex [pin_centre $iterm] 0]]
  $iterm connect [lindex $region_nets $nearest]
  incr region_count($nearest)
}
for {set index 0} {$index < [llength $branch_xs]} {incr index} {
  puts [format "clock: region %d at x = %.1f um, %d registers" $index [lindex $branch_xs $index] $region_count($index)]
}

# Give each macro a tap buffer at its clock pins
# The macros hang on a memory branch of their own half, taken from the junction, so they see
# fewer buffer stages than the registers below the tree.
foreach side {west east} {
  set memories($side) {}
}
dict for {name iterms} $memory_pins {
  lassign [pin_centre [lindex $iterms 0]] x y
  lappend memories([expr {$x <= $root_x ? "west" : "east"}]) [list $name $x $y]
}
set memory_taps {}
foreach side {west east} {
  if {[llength $memories($side)] > $fanout_max} {
    error "clock: $side half has [llength $memories($side)] macros, over the fanout limit of $fanout_max"
  }
  set x_sum 0.0
  foreach memory $memories($side) {
    set x_sum [expr {$x_sum + [lindex $memory 1]}]
  }
  set x_mean [expr {$x_sum / max(1, [llength $memories($side)])}]
  set nearest [lindex $branch_xs 0]
  foreach x $branch_xs {
    if {abs($x - $x_mean) < abs($nearest - $x_mean)} {
      set nearest $x
    }
  }
  set memory_net [clock_buffer clock_memory_$side $trunk_buffer $nearest [expr {$junction_y - $row_height}] $half($side)]
  lappend trunk_nets $memory_net
  foreach memory $memories($side) {
    lassign $memory name x y
    set inst [$block findInst $name]
    set tap_name clock_memory_tap_[llength $memory_taps]
    set tap_net [clock_buffer $tap_name $tap_buffer $x $y $memory_net]
    foreach iterm [dict get $memory_pins $name] {
      $iterm connect $tap_net
    }
    lappend memory_taps [list $tap_name $name]
  }
}

# Apply the trunk rule
# Every net from the clock pin to the branch and memory tap buffers is drawn at twice the
# minimum width and spacing.
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  puts "clock: trunk rule on [$net getName]"
}
global_connect

# Legalize the trunk before building the trees below it
detailed_placement

# Build the region trees and the fabric clock tree
set tree_nets [lmap net $region_nets {$net getName}]
lappend tree_nets [[[$block findBTerm clk_fabric] getNet] getName]

# Add the nets behind the clock gates
# With a list of nets, the tree builder leaves a gated net without a tree unless it is listed.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  incr gate_count
}
puts "clock: $gate_count clock gates, each with a tree of its own"

# Pass the names as plain words
# A gated net's name holds escaped brackets, which a Tcl list would brace, and the tree builder
# splits its argument at spaces only (CTS-0056).
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -root_buf $tap_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $fanout_max -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]

# Split points {item x y} into count groups of near points by halving along the longer side
proc split_groups {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set low_count [expr {$count / 2}]
  set cut [expr {([llength $points] * $low_count + $count - 1) / $count}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Split the tree buffers that drive more than eight sinks
# The tree builder adds no buffer level on a tree shorter than its buffer distance, so run 112's
# fabric clock root drove 32 registers and each accumulator gate's root 16. A copy of the buffer
# on the same input takes each further group of nearest sinks, which keeps the depth of the tree.
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
  }
  if {[llength $sinks] <= $fanout_max} continue
  set groups [split_groups $sinks [expr {([llength $sinks] + $fanout_max - 1) / $fanout_max}]]
  foreach group [lrange $groups 1 end] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set net [clock_buffer clock_split_$split_count [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]]
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    incr split_count
  }
}
puts "clock: $split_count tree buffers split off for fanout"
detailed_placement

# Return the mean latest clock arrival over a set of pins in ns
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Put a delay cell in front of a buffer
proc delay_ahead {name cell} {
  global delay_count
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  set delay [clock_buffer clock_delay_[incr delay_count] $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
  $input connect $delay
}
set delay_count 0

# Sort the clock pins of the core clock
set register_clock_pins {}
set memory_clock_pins [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    lappend register_clock_pins $pin
  }
}
foreach tap $memory_taps {
  lassign $tap tap_name name
  dict set memory_clock_pins $tap_name [get_pins -of_objects [get_nets ${tap_name}_out] -filter "direction == input"]
}

# Place the macros' clock ahead of the registers
# The lead is measured at the slow corner, as the mean over each macro's clock pins. While the
# macros' mean lead is short, every region branch gets a buffer ahead of it; a macro whose lead
# is long gets one ahead of its tap.
set step_cell sg13g2_buf_4
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_arrival $register_clock_pins]
  set leads [dict create]
  set lead_sum 0.0
  dict for {tap_name pins} $memory_clock_pins {
    dict set leads $tap_name [expr {$register_mean - [mean_arrival $pins]}]
    set lead_sum [expr {$lead_sum + [dict get $leads $tap_name]}]
  }
  set changed 0
  if {$lead_sum / [dict size $leads] < $memory_lead - $lead_tolerance} {
    for {set index 0} {$index < [llength $region_nets]} {incr index} {
      delay_ahead clock_branch_$index $step_cell
    }
    set changed 1
  } else {
    dict for {tap_name lead} $leads {
      if {$lead > $memory_lead + $lead_tolerance} {
        delay_ahead $tap_name $step_cell
        set changed 1
      }
    }
  }
  if {!$changed} break
}
detailed_placement
estimate_parasitics -placement
set register_mean [mean_arrival $register_clock_pins]
puts [format "clock: registers' mean arrival %.3f ns at the slow corner, %d buffers added for the lead" $register_mean $delay_count]
foreach pin $register_clock_pins {
  lappend region_pins([nearest_branch [lindex [pin_centre [sta::sta_to_db_pin $pin]] 0]]) $pin
}
for {set index 0} {$index < [llength $branch_xs]} {incr index} {
  puts [format "clock: region %d mean arrival %.3f ns" $index [mean_arrival $region_pins($index)]]
}
foreach tap $memory_taps {
  lassign $tap tap_name name
  puts [format "clock: %s lead %.3f ns" $name [expr {$register_mean - [mean_arrival [dict get $memory_clock_pins $tap_name]]}]]
}
