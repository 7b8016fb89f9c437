# Quail-LSC floorplan

source $::env(FLOW_SETUP)
source flow/lib/open.tcl
source flow/lib/macros.tcl
source flow/$design/outline.tcl

set_thread_count $flow_threads
read_views slow
read_verilog $::env(BUILD_DIR)/synth/$design.v
link_design $design
read_constraints func

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the core of the outline to be frozen
# The core used to follow the cell area at 52% and 1.6 to 1, and an RTL change of a few cells
# could move it by a row. It now stays at run 007's, where the floorplan check holds it.
lassign $outline_core core_width core_height
if {$core_height < $min_core_height} {
  error "floorplan: core height $core_height um leaves no room for the columns ($min_core_height um)"
}

# Snap the die margins to the row and track grids
set row_height 3.78
set site_width 0.48
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set west $margin_x
set south $margin_y
set east [expr {$margin_x + $core_width}]
set north [expr {$margin_y + $core_height}]

# Find the macros by master and hierarchy
# Register file and code macros sit below a pipeline instance, data banks below the crossbar, and
# a bank's number follows the word bank in its path.
set data_master RM_IHPSG13_2P_256x32_c2_bm_bist
set check_master RM_IHPSG13_2P_256x16_c2_bm_bist
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
foreach name [concat [instances_of $data_master] [instances_of $check_master]] {
  set pipe [pipeline_of $name]
  set set [expr {[string match *rs1* $name] ? "rs1" : "rs2"}]
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set part [expr {[$master getName] eq $data_master ? "data" : "check"}]
  set regfile($pipe,$set,$part) $name
}
foreach name [instances_of $bank_master] {
  set pipe [pipeline_of $name]
  set bank [index_after $name bank]
  if {$pipe >= 0} {
    set code($pipe,$bank) $name
  } else {
    set data_bank($bank) $name
  }
}
if {[array size regfile] != 8 || [array size code] != 4 || [array size data_bank] != 4} {
  error "floorplan: expected 8 register file, 4 code and 4 data macros, found [array size regfile], [array size code] and [array size data_bank]"
}

# Register file columns
# Each column is a 256x32 above a 256x16, turned so that the pins face the band between the
# pipeline's two columns. Pipeline 1 is the mirror image of pipeline 0.
lassign [placed_size $data_master R90] column_width data_height
lassign [placed_size $check_master R90] column_width check_height
lassign [placed_size $bank_master R0] bank_width bank_height
set column_gap 20.0
set band_width 250.0
set column_height [expr {$data_height + $column_gap + $check_height}]
set column_south [expr {$south + ($core_height - $column_height) / 2}]
set channel [expr {$column_south - $south - $bank_height}]
if {$channel < 35.0} {
  error "floorplan: channel of [format %.1f $channel] um between code banks and columns is under 35 um"
}

set column_x(0,rs1) $west
set column_x(0,rs2) [expr {$west + $column_width + $band_width}]
set column_x(1,rs1) [expr {$east - $column_width}]
set column_x(1,rs2) [expr {$east - 2 * $column_width - $band_width}]
set column_orient(0,rs1) R90
set column_orient(0,rs2) MXR90
set column_orient(1,rs1) MXR90
set column_orient(1,rs2) R90
foreach pipe {0 1} {
  foreach set {rs1 rs2} {
    set x $column_x($pipe,$set)
    set orient $column_orient($pipe,$set)
    place_fixed $regfile($pipe,$set,check) $x $column_south $orient
    place_fixed $regfile($pipe,$set,data) $x [expr {$column_south + $check_height + $column_gap}] $orient
  }
}

# Code banks
# They lie flat at the north and south edges of their pipeline's third, pins facing inward.
place_fixed $code(0,0) $west [expr {$north - $bank_height}] R0
place_fixed $code(0,1) $west $south MX
place_fixed $code(1,0) [expr {$east - $bank_width}] [expr {$north - $bank_height}] MY
place_fixed $code(1,1) [expr {$east - $bank_width}] $south R180

# Data banks
# Two back-to-back pairs at the centre: banks 0 and 2 face west, 1 and 3 face east. The south pair
# keeps 120 um clear above the south edge for the AHB slave and the event outputs.
set south_clear 120.0
set north_clear 35.0
set pair_gap 2.0
lassign [placed_size $bank_master R90] turned_width turned_height
set centre [expr {($west + $east) / 2}]
set spare [expr {$core_height - $south_clear - $north_clear - 2 * $turned_height}]
set pair_south(2) [expr {$south + $south_clear + $spare / 4}]
set pair_south(0) [expr {$north - $north_clear - $spare / 4 - $turned_height}]
foreach pair {0 2} {
  set y $pair_south($pair)
  place_fixed $data_bank($pair) [expr {$centre - $pair_gap / 2 - $turned_width}] $y MXR90
  place_fixed $data_bank([expr {$pair + 1}]) [expr {$centre + $pair_gap / 2}] $y R90
}

# Keep cells out of the macros' halos
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo
suppress_message PPL 70

# Pins
# The feed-through crosses the die on Metal5: bit n enters on the west edge and leaves on the east
# edge at the same height, centred on the core.
set ft_pitch 3.36
set ft_bits [concat ft_in_valid [lmap bit [lsort -integer -decreasing [lmap port [get_ports ft_in_data*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {format "ft_in_data\[%d\]" $bit}]]
set ft_south [expr {($south + $north) / 2 - $ft_pitch * [llength $ft_bits] / 2}]
set ft_south [expr {round($ft_south / 0.42) * 0.42}]
set index 0
foreach in_pin $ft_bits {
  set out_pin [string map {ft_in ft_out} $in_pin]
  set y [expr {$ft_south + $index * $ft_pitch}]
  place_pin -pin_name $in_pin -layer $pin_layer_east_west -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  place_pin -pin_name $out_pin -layer $pin_layer_east_west -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
  incr index
}

# Every other signal leaves on the south edge, around the clock root at the centre
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set south_west [concat \
  [bus hrdata 32] hresp hreadyout [bus hwdata 32] [bus haddr 16] [bus hsize 3] hwrite [bus htrans 2] hsel hready \
  rst_fabric_n clk_fabric]
set south_east [concat \
  rst_core_n fault [bus irq 8] test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set south_pitch 2.88
set x [expr {round($die_width / 2 / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer $pin_layer_south -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
foreach pin [lreverse $south_west] {
  set x [expr {$x - $south_pitch}]
  place_pin -pin_name $pin -layer $pin_layer_south -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
}
set x [expr {round($die_width / 2 / 0.48) * 0.48}]
foreach pin $south_east {
  set x [expr {$x + $south_pitch}]
  place_pin -pin_name $pin -layer $pin_layer_south -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
}

# Replace flops with scan flops
# This runs before the grid, because scan_replace crashes on this kit once the grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 pairs stand every forty-eighth of the die width. Pairs so fall on the taps at W/6, W/2
# and 5W/6, and every turned macro has a VDD strap over both its VDD! and its VDDARRAY! pins. The
# straps are 16 um wide: the six taps feed the whole die, and at 6 um the drop was a quarter larger
# and TopMetal1 covered less than the kit's minimum density of 25%. Metal1 reaches TopMetal1
# through a via stack two cuts wide, to leave Metal2 to Metal4 free for signals beneath the straps.
# The Metal5 straps lie between two rails, because a strap over a rail would block that rail's via
# stacks along its whole length.
set strap_width 16.0
set strap_spacing 4.0
set strap_pitch [expr {$die_width / 48}]
set strap_offset [expr {$strap_pitch - ($strap_width + $strap_spacing) / 2 - $margin_x}]
set bridge_width 2.5
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $bridge_width -spacing [expr {$row_height - $bridge_width}] \
  -pitch [expr {20 * $row_height}] -offset [expr {10.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Turned macros
# Their Metal4 supply pins run east-west, under the TopMetal1 straps, which reach them by via stacks.
define_pdn_grid -macro -name turned -cells $macro_masters -orient {R90 R270 MXR90 MYR90} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid turned -layers {Metal4 TopMetal1}

# Flat code banks
# Their Metal4 supply pins stand north-south, so Metal5 stripes cross them and meet TopMetal1.
define_pdn_grid -macro -name flat -cells $macro_masters -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid flat -layer Metal5 -width 3.0 -spacing 3.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid flat -layers {Metal4 Metal5}
add_pdn_connect -grid flat -layers {Metal5 TopMetal1}

pdngen

# Take out the rail stacks that meet a code bank's TopVia1 arrays
# A TopMetal1 strap that stands over a code bank's halo edge carries both the bank's Metal5
# stripes and, past the halo, the rails' via stacks. pdngen lays the two TopVia1 arrays on
# their own cut grids, and where they overlap or nearly touch the cuts break TV1.a, TV1.b and
# M5.b (run 107 at x = 628 um). The rail keeps its stacks on every other strap.
set block [ord::get_db_block]
set flat_stripe_height [ord::microns_to_dbu 3.0]
set array_clearance [ord::microns_to_dbu 1.0]
set rail_stack_height [ord::microns_to_dbu 1.5]
foreach net_name {VDD VSS} {
  set stripe_arrays {}
  set rail_arrays {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] == $flat_stripe_height} {
        lappend stripe_arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getDY] < $rail_stack_height} {
        lappend rail_arrays $box
      }
    }
  }

  # Find the rail arrays within the clearance of a stripe array
  set doomed {}
  foreach box $rail_arrays {
    foreach stripe $stripe_arrays {
      lassign $stripe x_low y_low x_high y_high
      if {[$box xMax] + $array_clearance <= $x_low || [$box xMin] - $array_clearance >= $x_high} continue
      if {[$box yMax] + $array_clearance <= $y_low || [$box yMin] - $array_clearance >= $y_high} continue
      lappend doomed [list [$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }

  # Remove each such stack with its landing pads
  foreach stack $doomed {
    lassign $stack centre x_low y_low x_high y_high
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set gone [expr {[$box getViaXY] eq $centre}]
        } else {
          set gone [expr {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high}]
        }
        if {$gone} {
          odb::dbSBox_destroy $box
        }
      }
    }
    puts [format "grid: %s rail stack at %.2f %.2f um removed beside a code bank's TopVia1 array" $net_name \
      {*}[lmap value $centre {ord::dbu_to_microns $value}]]
  }
}

# Supply taps
# Each rail enters at six TopMetal1 pins, at W/6, W/2 and 5W/6 on the north and south edges, on
# the ends of the straps there. pdngen puts a pin on every strap end, so those go first.
set tap_length 10.0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set bterm [[ord::get_db_block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach fraction {1 3 5} {
    set target [expr {$die_width * $fraction / 6}]
    set strap {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($middle - $target) < $strap_width + $strap_spacing} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error "grid: no $net_name strap on TopMetal1 near x = [format %.1f $target] um"
    }
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set top [ord::microns_to_dbu $die_height]
    set length [ord::microns_to_dbu $tap_length]
    foreach {low high} [list 0 $length [expr {$top - $length}] $top] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$strap xMin] $low [$strap xMax] $high
      $pin setPlacementStatus FIRM
    }
    puts [format "grid: %s taps at x = %.2f to %.2f um" $net_name \
      [ord::dbu_to_microns [$strap xMin]] [ord::dbu_to_microns [$strap xMax]]]
    set middle [ord::dbu_to_microns [expr {([$strap xMin] + [$strap xMax]) / 2}]]
    foreach y [list [expr {$tap_length / 2}] [expr {$die_height - $tap_length / 2}]] {
      lappend sources($net_name) [format {["TopMetal1", %.2f, %.2f]} $middle $y]
    }
  }
}

# Edge bars
# Each rail has a TopMetal1 bar along the north and south edges that joins all its straps, so that
# a tap feeds every strap of its edge and current no longer spreads sideways through Metal5 and the
# followpins. The bars lie in the die margin, clear of the rows and the code banks' grid. At each
# edge the outer bar is as deep as the taps and holds its rail's taps. The outer rail's straps
# cross the inner bar on a Metal5 bar of the outer rail, which also carries the outer bar under the
# inner rail's taps. The inner rail's other straps end on the inner bar. VDD is outside at the
# south edge and VSS at the north edge, so both rails get the same grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal1]
set jumper_layer [$tech findLayer Metal5]
set die_top [[$block getDieArea] yMax]
set bar_spacing 1.64

# The inner bar takes what the margin leaves after the outer bar, two spacings and two rows of
# TopVia1 on each crossing strap.
set inner_bar_width 6.0
set outer_bar_depth [ord::microns_to_dbu $tap_length]
set inner_bar_low [ord::microns_to_dbu [expr {$tap_length + $bar_spacing}]]
set inner_bar_high [ord::microns_to_dbu [expr {$tap_length + $bar_spacing + $inner_bar_width}]]
set cut_high [ord::microns_to_dbu [expr {$tap_length + 2 * $bar_spacing + $inner_bar_width}]]
set spacing [ord::microns_to_dbu $bar_spacing]

# The Metal5 bar keeps 2 um from the edge pins on Metal4, and 0.87 um from the Metal5 pads of
# the via stacks on the first row's rail.
set jumper_low [ord::microns_to_dbu 2.0]
set jumper_high [ord::microns_to_dbu [expr {$margin_y - 1.18}]]
if {$jumper_high - $cut_high < [ord::microns_to_dbu 2.1]} {
  error "grid: the edge bars do not fit the [format %.2f $margin_y] um margin"
}

# Return a box from x and a depth range below the edge, all in database units
proc edge_box {edge x_low x_high depth_low depth_high} {
  global die_top
  if {$edge eq "south"} {
    return [list $x_low $depth_low $x_high $depth_high]
  }
  return [list $x_low [expr {$die_top - $depth_high}] $x_high [expr {$die_top - $depth_low}]]
}

# Return a net's TopMetal1 straps that reach an edge, west to east
proc edge_straps {net edge} {
  global die_top
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} continue
      if {($edge eq "south" && [$box yMin] == 0) || ($edge eq "north" && [$box yMax] == $die_top)} {
        lappend found [list [$box xMin] $box]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Fill a box with a TopVia1 array between Metal5 and TopMetal1
# The cuts keep the TopMetal1 enclosure from every side of the box.
proc top_via_array {swire box} {
  global block tech
  lassign $box x_low y_low x_high y_high
  set cut [ord::microns_to_dbu 0.42]
  set enclosure [ord::microns_to_dbu 0.42]
  set columns [expr {($x_high - $x_low - 2 * $enclosure + $cut) / (2 * $cut)}]
  set rows [expr {($y_high - $y_low - 2 * $enclosure + $cut) / (2 * $cut)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name "edge_bar_topvia1_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viaTop1Array]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setTopLayer [$tech findLayer TopMetal1]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $cut
    $params setYCutSpacing $cut
    $params setXBottomEnclosure [ord::microns_to_dbu 0.1]
    $params setYBottomEnclosure [ord::microns_to_dbu 0.1]
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] STRIPE
  return [expr {$columns * $rows}]
}

foreach {edge outer_name inner_name} {south VDD VSS north VSS VDD} {
  set outer [$block findNet $outer_name]
  set inner [$block findNet $inner_name]
  set outer_wire [lindex [$outer getSWires] 0]
  set inner_wire [lindex [$inner getSWires] 0]
  set outer_straps [edge_straps $outer $edge]
  set inner_straps [edge_straps $inner $edge]
  set outer_west [[lindex $outer_straps 0] xMin]
  set outer_east [[lindex $outer_straps end] xMax]
  set inner_west [[lindex $inner_straps 0] xMin]
  set inner_east [[lindex $inner_straps end] xMax]

  # Find the inner rail's taps on this edge
  set taps {}
  foreach pin [[$block findBTerm $inner_name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == 0 && $edge eq "south" || [$box yMax] == $die_top && $edge eq "north"} {
        lappend taps [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {[llength $taps] != 3} {
    error "grid: $inner_name has [llength $taps] taps on the $edge edge"
  }

  # End the inner rail's other straps on the inner bar
  foreach strap $inner_straps {
    if {[list [$strap xMin] [$strap xMax]] in $taps} continue
    set far [expr {$edge eq "south" ? [$strap yMax] : $die_top - [$strap yMin]}]
    set x_low [$strap xMin]
    set x_high [$strap xMax]
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $inner_wire $strap_layer {*}[edge_box $edge $x_low $x_high $inner_bar_low $far] STRIPE
  }

  # Cut the outer rail's straps around the inner bar and bridge them on Metal5
  set vias 0
  set bridged 0
  set landings {}
  foreach strap $outer_straps {
    set x_low [$strap xMin]
    set x_high [$strap xMax]
    lappend landings [list $x_low $x_high]
    if {$x_high + $spacing <= $inner_west || $x_low - $spacing >= $inner_east} continue
    set far [expr {$edge eq "south" ? [$strap yMax] : $die_top - [$strap yMin]}]
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $outer_wire $strap_layer {*}[edge_box $edge $x_low $x_high $cut_high $far] STRIPE
    incr vias [top_via_array $outer_wire [edge_box $edge $x_low $x_high $cut_high $jumper_high]]
    incr bridged
  }

  # Lay the outer bar in pieces between the inner rail's taps
  set gap_landing [ord::microns_to_dbu 4.0]
  set west $outer_west
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap tap_low tap_high
    set gap_low [expr {$tap_low - $spacing}]
    set gap_high [expr {$tap_high + $spacing}]
    odb::dbSBox_create $outer_wire $strap_layer {*}[edge_box $edge $west $gap_low 0 $outer_bar_depth] STRIPE

    # Land the Metal5 bar on both sides of the gap, clear of the strap landings
    set side_low [expr {$gap_low - $gap_landing}]
    set side_high [expr {$gap_high + $gap_landing}]
    foreach landed $landings {
      lassign $landed x_low x_high
      if {$x_high > $side_low && $x_low < $gap_low} {
        set side_low [expr {max($side_low, $x_high)}]
      }
      if {$x_low < $side_high && $x_high > $gap_high} {
        set side_high [expr {min($side_high, $x_low)}]
      }
    }
    incr vias [top_via_array $outer_wire [edge_box $edge $side_low $gap_low $jumper_low $outer_bar_depth]]
    incr vias [top_via_array $outer_wire [edge_box $edge $gap_high $side_high $jumper_low $outer_bar_depth]]
    set west $gap_high
  }
  odb::dbSBox_create $outer_wire $strap_layer {*}[edge_box $edge $west $outer_east 0 $outer_bar_depth] STRIPE
  foreach landed $landings {
    incr vias [top_via_array $outer_wire [edge_box $edge {*}$landed $jumper_low $outer_bar_depth]]
  }

  # Lay the inner bar and the Metal5 bar
  odb::dbSBox_create $inner_wire $strap_layer {*}[edge_box $edge $inner_west $inner_east $inner_bar_low $inner_bar_high] STRIPE
  odb::dbSBox_create $outer_wire $jumper_layer \
    {*}[edge_box $edge [expr {min($outer_west, $inner_west)}] [expr {max($outer_east, $inner_east)}] $jumper_low $jumper_high] STRIPE
  puts [format "grid: %s edge, %s bar outside, %s inside, %d %s straps bridged, %d TopVia1 cuts" \
    $edge $outer_name $inner_name $bridged $outer_name $vias]
}

# Check the grid's connectivity
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# Write the taps as sign-off's feed points
set stream [open $::env(BUILD_DIR)/floorplan/power_sources.toml w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \[\n  [join $sources($net_name) ",\n  "],\n\]"
}
close $stream

save_stage floorplan
