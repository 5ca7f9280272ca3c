source $::env(SFN_ROOT)/flow/load.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $memory_lef {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design sfn_echo
read_constraints

# SYNTHESIS BUFFERS
# ABC adds about one buffer for each cell it maps. They go here, and the outline counts the cells without them.
remove_buffers

# OUTLINE
# The outline is computed from the synthesized netlist until a frozen copy stands in flow/outline.txt.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set frozen $::env(SFN_ROOT)/flow/outline.txt
if {[file exists $frozen]} {
  set frozen_file [open $frozen]
  set outline [dict create {*}[read $frozen_file]]
  close $frozen_file
  set width [dict get $outline width_um]
  set height [dict get $outline height_um]
  puts "outline: frozen in $frozen"
} else {
  set utilization 0.52
  set aspect 1.4
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
}

set outline [list width_um [format %.3f $width] height_um [format %.3f $height] cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] utilization [format %.4f [expr {($cell_area + $macro_area) / $width / $height}]]]
set outline_file [open $build/outline.txt w]
foreach {key value} $outline {
  puts $outline_file "$key $value"
}
close $outline_file
puts "outline: $outline"

# FLOORPLAN
# A margin of ten sites and one row keeps rails and memory straps off the die edge, where they would become pins.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
# TRACKS
# The platform's tracks (0.42 um across on Metal2 and Metal4, 0.48 um up on Metal3 and Metal5) miss the cells' grid of
# 0.48 um sites and 3.78 um rows. Here every layer up to Metal5 runs on that grid, 0.48 um across and 0.42 um up, so
# that cell pins lie on tracks; the top metals keep the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROUTING LAYERS
# Signals use Metal2 to TopMetal1; Metal1 holds the cell pins and rails, and TopMetal2 is left to the level above.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# KEEP-OUT
set keepout [expr {250 * $micron}]
set core [$block getCoreArea]
set x1 [expr {[$core xMax] - $keepout}]
set y1 [expr {[$core yMax] - $keepout}]
odb::dbBlockage_create $block $x1 $y1 [$core xMax] [$core yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer $x1 $y1 [$core xMax] [$core yMax]
  if {[$layer getName] eq "TopMetal1"} {
    break
  }
}

# Rows end at the keep-out, so that no rail or cell lies in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set site [$row getSite]
  set sites [expr {($x1 - [lindex $origin 0]) / [$site getWidth]}]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

write_db $build/2_1_floorplan.odb
