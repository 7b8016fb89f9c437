# Hand-off views

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

set views $::env(BUILD_DIR)/views
set view $::env(VIEW)
file mkdir $views
set_thread_count $flow_threads

# Read the final layout with one corner's views
set corner [expr {$view in {slow fast} ? $view : "typical"}]
read_views $corner
read_db $::env(BUILD_DIR)/final/$design.odb
set ::clock_tree_built 1

# Extract the parasitics, and write the abstract and the netlist
if {$view eq "extract"} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $views/$design.spef
  if {![file exists $views/$design.spef]} {
    error "views: extraction gave no parasitics"
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views/$design.v
  puts "views: SPEF, LEF abstract and netlist written to $views"
  exit
}

# Write a mode's constraints as they apply to the final layout
if {$view in {func shift mbist}} {
  read_spef $views/$design.spef
  read_constraints $view
  write_sdc -no_timestamp $views/${design}_$view.sdc
  puts "views: constraints $views/${design}_$view.sdc"
  exit
}

# Write the timing model of one corner on that corner's RC
# The slow model takes maximum RC and the fast one minimum RC, as copies of the nominal SPEF
# that go with the views.
write_corner_spef $views/$design.spef $views/${design}_$corner.spef $rc_scale($corner)
read_spef $views/${design}_$corner.spef
# Each corner is written in a session of its own: with several corners loaded, every model
# takes the slow corner's clock-to-output. The inputs get no driving cell, so that the model's
# arcs do not count the driver of the clock port.
read_constraints func
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Declare the supplies as supply pins
# The model writer lists VDD and VSS as signal inputs, which a chip's timer would then expect to
# be driven and constrained.
set stream [open $views/${design}_$corner.lib]
set model [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
  error "views: no nominal voltage in the timing model"
}
set supplies [list VDD primary_power VSS primary_ground]
foreach {supply type} $supplies {
  set pin_pattern "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}"
  if {[regsub $pin_pattern $model "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" model] != 1} {
    error "views: no supply pin $supply in the timing model"
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $model "\\1\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);" model

# Declare the die's area
# The model writer gives the sum of the cell areas, while a chip's floorplan reserves the die. It
# also leaves the statement without its semicolon.
set die [[ord::get_db_block] getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
if {[regsub -all {(\n\s*area\s*:\s*)[0-9.]+ *;?} $model [format {\1%.3f;} $die_area] model] != 1} {
  error "views: no single cell area in the timing model"
}
set stream [open $views/${design}_$corner.lib w]
puts -nonewline $stream $model
close $stream
puts "views: timing model $views/${design}_$corner.lib"
