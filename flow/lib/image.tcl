# Picture of a placed or routed database

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

read_views slow
read_db $::env(IMAGE_DB)

# Show cells, macros and pins, and the layers that the picture asks for
# A placed picture keeps the two grid layers above the cells. A routed one shows every signal
# route and the supply straps as well.
gui::set_display_controls "*" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set hidden {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 TopVia1 TopVia2 TopMetal2}
if {[info exists ::env(IMAGE_ROUTES)] && $::env(IMAGE_ROUTES)} {
  set hidden {TopMetal2}
}
if {[info exists ::env(IMAGE_HIDE)]} {
  lappend hidden {*}$::env(IMAGE_HIDE)
}
foreach layer $hidden {
  gui::set_display_controls "Layers/$layer" visible false
}

# Highlight the instances whose names match the caller's pattern
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
}

# Take the whole die, or the window in um that the caller gives
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
