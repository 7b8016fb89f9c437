# Macro queries and placement

# Return the instances of a master, sorted by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Return the pipeline that an instance path lies in, or -1 outside the pipelines
# The pipelines are instances of one generate loop, so the first index in the path is the pipeline's.
proc pipeline_of {path} {
  set path [string map {\\ {}} $path]
  if {[string match *.pipeline.* $path] && [regexp {\[(\d+)\]} $path -> index]} {
    return $index
  }
  return -1
}

# Return the number that follows a word in an instance path, or -1
proc index_after {path word} {
  set path [string map {\\ {}} $path]
  if {[regexp "${word}\\\[?(\\d+)" $path -> index]} {
    return $index
  }
  return -1
}

# Return a master's size in um, as placed in an orientation
proc placed_size {master orient} {
  set master [[ord::get_db] findMaster $master]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Place a macro by the lower left corner of its outline and fix it
# The outline is snapped to the manufacturing grid.
proc place_fixed {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {round($x / 0.005) * 0.005}]] \
    [ord::microns_to_dbu [expr {round($y / 0.005) * 0.005}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at %.3f %.3f to %.3f %.3f, %s" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $orient]
}
