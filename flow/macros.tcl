source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/2_1_floorplan.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memories [find_memories]

# Snap a length in microns to the manufacturing grid, in database units.
proc grid {microns} {
  set step [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set units [expr {round($microns * $::micron)}]
  return [expr {$units - $units % $step}]
}

# The gaps between bank columns carry the channels' wires to the logic below. At 40 um the accumulator gap and the
# area under it overflowed in global routing (route-1), so the columns stand further apart.
set acc_gap [grid 150]
set bank_gap [grid 100]
set acc_width [[[dict get $memories accumulator 0] getMaster] getWidth]

# ACCUMULATOR CHANNEL
# The channel between the two accumulator bank rows holds the accumulator datapath alone (read registers, bank mux,
# adders, rounding, write and copy registers), fenced in at global placement. Its height follows from the datapath's
# cell area before scan at a cell density of 0.2, plus a pin access strip of 10 um along each bank row. The low
# density leaves the wiring room that the channel needs besides: each bit slice crosses between the two bank columns,
# about 935 um apart, and every bank's DOUT, DIN and BIST pins are reached from the channel. The mouths at both ends
# stay free of cells.
set mouth [grid 40]
set datapath_area [cell_area [accumulator_datapath]]
set channel_density 0.2
set fence_width [expr {double(2 * $acc_width + $acc_gap - 2 * $mouth) / $micron}]
set acc_channel [grid [expr {$datapath_area / $channel_density / $fence_width + 2 * 10.0}]]
puts "accumulator channel: datapath [format %.0f $datapath_area] um2, channel [expr {double($acc_channel) / $micron}] um"
set channel [grid 130]
set acc_height [[[dict get $memories accumulator 0] getMaster] getHeight]
set bank_width [[[dict get $memories residual 0] getMaster] getWidth]
set bank_height [[[dict get $memories residual 0] getMaster] getHeight]

# PIN TRACKS
# Every SRAM signal pin is a 0.26 um square on Metal2 at the bank's pin edge. A bank's height is moved, by less than
# one track, so that a Metal3 track runs through the middle of its pins; off the tracks, the router reached some pins
# only from off-grid points (DRT-0418 on 400 pins, route-6).
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]] getGridPatternY 0] pin_track_origin - pin_track
proc pin_middle {master} {
  set middles {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set middles [lsort -unique -integer $middles]
  if {[llength $middles] != 1} {
    error "macros: [$master getName] has pin middles $middles, expected one height"
  }
  return [lindex $middles 0]
}
# y: the bank's lower edge as placed; orient R0 puts the pins at the bottom, MX at the top. direction -1 moves the bank
# down to the next track, +1 up.
proc on_track {y master orient direction} {
  set middle [pin_middle $master]
  if {$orient eq "MX"} {
    set middle [expr {[$master getHeight] - $middle}]
  }
  set rest [expr {($y + $middle - $::pin_track_origin) % $::pin_track}]
  if {$direction < 0} {
    return [expr {$y - $rest}]
  }
  return [expr {$y + ($::pin_track - $rest) % $::pin_track}]
}

# ACCUMULATOR
# Banks 0 and 1 sit at the top edge, pins down; banks 2 and 3 face them across the logic channel. The block starts
# 200 um from the west edge, so that both ends of the channel open onto placement area.
set acc_master [[dict get $memories accumulator 0] getMaster]
set left [expr {[$core xMin] + [grid 200]}]
set top_row [on_track [expr {[$core yMax] - $acc_height}] $acc_master R0 -1]
set bottom_row [on_track [expr {$top_row - $acc_channel - $acc_height}] $acc_master MX -1]
foreach {bank column y orient} [list 0 0 $top_row R0 1 1 $top_row R0 2 0 $bottom_row MX 3 1 $bottom_row MX] {
  set x [expr {$left + $column * ($acc_width + $acc_gap)}]
  place_macro -macro_name [[dict get $memories accumulator $bank] getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -orientation $orient -exact
}
set acc_bottom $bottom_row

# RESIDUAL
# Banks 2 and 3 sit flush with the bottom edge, pins up; banks 0 and 1 face them from above.
set right [expr {[$core xMax] - 2 * $bank_width - $bank_gap}]
set bank_master [[dict get $memories residual 0] getMaster]
set bottom_row [on_track [$core yMin] $bank_master MX 1]
set top_row [on_track [expr {$bottom_row + $bank_height + $channel}] $bank_master R0 1]
foreach {bank column y orient} [list 0 0 $top_row R0 1 1 $top_row R0 2 0 $bottom_row MX 3 1 $bottom_row MX] {
  set x [expr {$right + $column * ($bank_width + $bank_gap)}]
  place_macro -macro_name [[dict get $memories residual $bank] getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -orientation $orient -exact
}

# PILOT STORE
# Both banks sit flush with the west edge, midway between the bottom edge and the accumulator, pins facing each other.
set middle [expr {([$core yMin] + $acc_bottom) / 2}]
set pilot_master [[dict get $memories pilot 0] getMaster]
set bottom_row [on_track [grid [expr {double($middle - $channel / 2 - $bank_height) / $micron}]] $pilot_master MX -1]
set top_row [on_track [expr {$bottom_row + $bank_height + $channel}] $pilot_master R0 1]
foreach {bank y orient} [list 0 $top_row R0 1 $bottom_row MX] {
  place_macro -macro_name [[dict get $memories pilot $bank] getName] \
    -location [list [expr {double([$core xMin]) / $micron}] [expr {double($y) / $micron}]] -orientation $orient -exact
}

foreach inst [memory_instances $memories] {
  $inst setPlacementStatus FIRM
}

# CHANNEL MOUTHS
# Soft blockages keep global placement out of the gaps between neighbouring banks and out of the first 40 um of each
# logic channel. Filled with cells, these mouths overflow in global routing.
proc box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
}
foreach {role left right} {accumulator 0 1 accumulator 2 3 residual 0 1 residual 2 3} {
  lassign [box [dict get $memories $role $left]] x1 y1 x2 y2
  lassign [box [dict get $memories $role $right]] u1 v1 u2 v2
  soft_blockage $x2 $y1 $u1 $y2
}
foreach {role upper lower} {accumulator {0 1} {2 3} residual {0 1} {2 3} pilot 0 1} {
  lassign [box [dict get $memories $role [lindex $upper 0]]] west channel_top
  lassign [box [dict get $memories $role [lindex $lower end]]] - - east channel_bottom
  if {$west > [$core xMin]} {
    soft_blockage $west $channel_bottom [expr {$west + $mouth}] $channel_top
  }
  if {$east < [$core xMax]} {
    soft_blockage [expr {$east - $mouth}] $channel_bottom $east $channel_top
  }
}

# ROWS AND NWELL KEEP-OUT
# Sign-off's layout check holds the SRAMs as black boxes whose NWell has no tap, so the kit's spacing of 1.8 um for
# NWell of different potential applies between a macro and the rows beside it (NW.b1, drc-2). Rows are cut back
# from every SRAM by the keep-out that clears it at any potential: 2.10 um at the sides, and at the top and bottom
# the larger of 2.415 and 2.19 um, where a row's NWell faces the macro. A cut row holds no cell and no fill. Row
# pieces under 14 um beside a macro are dropped as well, since no tap or strap serves them.
cut_rows -halo_width_x 2.10 -halo_width_y 2.415 -row_min_width 14

# ACCUMULATOR FENCE
# An exclusive region over the channel between the keep-outs and the mouths; global placement fills its group.
lassign [box [dict get $memories accumulator 2]] fence_x1 - - fence_y1
lassign [box [dict get $memories accumulator 1]] - fence_y2 fence_x2
set region [odb::dbRegion_create $block accumulator_channel]
$region setRegionType EXCLUSIVE
set fence_inset [grid 2.5]
odb::dbBox_create $region [expr {$fence_x1 + $mouth}] [expr {$fence_y1 + $fence_inset}] [expr {$fence_x2 - $mouth}] \
  [expr {$fence_y2 - $fence_inset}]
odb::dbGroup_create $region accumulator_datapath

# PINS
source $::env(SFN_ROOT)/flow/pins.tcl

write_db $build/2_2_macros.odb
