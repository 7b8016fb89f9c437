# Picture of a placed database

source $::env(FLOW_SETUP)
source flow/lib/open.tcl

read_views slow
read_db $::env(IMAGE_DB)

# Show cells, macros, pins and the two grid layers above them
gui::set_display_controls "*" visible true
gui::set_display_controls "Tracks/*" visible false
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 TopVia1 TopVia2 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
