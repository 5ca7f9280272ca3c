source $::env(SFN_ROOT)/flow/load.tcl

# LAST-MISS ROUND
# This round repairs only what the second round's extraction still shows under the margins, and runs none of the
# clock trims or row removal of the rounds before, so that only the few nets it changes are routed again.
set round $::env(ECO_ROUND)
read_db $build/$::env(ECO_FROM).odb

source $::env(SFN_ROOT)/flow/routing.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# LAYER ADJUSTMENTS
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.35
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Fill comes out and the incremental route starts before parasitics are read, because the resizer stops on
# parasitics that were read before a change to the database (EST-0104).
remove_fillers
global_route -start_incremental
set before [net_pins]
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}

# ROUTED PARASITICS
# Parasitics are read before the constraints, so that each port budget's reference register (at_mean_arrival) is
# chosen on the routed wires, as sign-off chooses it. They are read only once, because a second read annotates the
# old wires of nets whose pins the repair swapped or split (STA-1651). Nets changed by the repair are estimated.
source $platform/setRC.tcl
scale_wire_rc 1.25
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/${round}_extract_$corner.spef
}
# Constraints are read as read_constraints reads them, with any warning an error, but without its second setRC,
# which would undo the scaling.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {source $::env(SFN_ROOT)/constraints/func.sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "constraints: $message"
}
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
if {[llength $warnings]} {
  error "constraints: [llength $warnings] warnings while reading:\n[join $warnings \n]"
}
# Same view as the rounds before (flow/eco.tcl). Test controls are free, so that scan_en is timed as in shift, and
# the banks' memory-test pins get 0.15 ns of hold uncertainty against the 0.05 ns that sign-off applies.
unset_case_analysis [get_ports {test_mode scan_en}]
set_clock_uncertainty -hold 0.15 [get_pins -hierarchical */A_BIST_CLK]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ENDPOINTS UNDER MARGIN
set setup_margin 0.05
set hold_margin 0.05
proc endpoints_under {delay margin} {
  set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  set names {}
  foreach end [lrange $ends 0 4] {
    lappend names "[get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]"
  }
  return [list [llength $ends] $names]
}
proc report_margins {label} {
  report_slack $label
  foreach {delay margin} [list max $::setup_margin min $::hold_margin] {
    lassign [endpoints_under $delay $margin] count names
    puts "$label: $count endpoints under [format %.2f $margin] ns ($delay), worst: [join $names {; }]"
  }
}
report_margins "routed"

# REPAIR
# Drivers over their slew or capacitance limit get an sg13g2_buf_8 beside them. repair_design is not used, because
# it stops on nets whose global route no longer reaches a moved driver pin (RSZ-0074).
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set log [utl::teeStringEnd]
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach line [split $log "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> cell pin]} {
      continue
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
      error "electrical: no instance $cell in the design"
    }
    set net [[$inst findITerm $pin] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      dict set drivers $net [$net getFirstOutput]
    }
  }
  return $drivers
}
set drive_buffers 0
dict for {net driver} [electrical_violators] {
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_drive_${round}_$drive_buffers -net_name eco_drive_net_${round}_$drive_buffers
  incr drive_buffers
}
puts "electrical: $drive_buffers drivers buffered"
# Sizing and pin swaps first, so that no new net forms
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
report_margins "setup sizing"
# Buffering can stop on a net whose global route misses its pins (RSZ-0074). The stop is reported and the round
# goes on with what the repair has done.
lassign [endpoints_under max $setup_margin] setup_left
if {$setup_left} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal} message]} {
    puts "setup buffering: the repair stopped: $message"
  }
  report_margins "setup buffering"
}
# SCAN ENABLE REPEATERS
# The resizer does not buffer the scan enable tree, whose stages are already sg13g2_buf_16 (RSZ-0075). Each scan
# enable path under the margin gets an sg13g2_buf_16 midway along its longest wire instead, driving that wire's
# load pin alone. Two passes at most.
proc scan_enable_paths {} {
  return [find_timing_paths -path_delay max -through [get_ports scan_en] -slack_max $::setup_margin \
    -group_path_count 1000 -endpoint_path_count 1]
}
set repeaters 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set wires [dict create]
  foreach end [scan_enable_paths] {
    set longest ""
    set longest_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property $previous_pin direction] eq "output"} {
        set delay [expr {$arrival - $previous}]
        if {$delay > $longest_delay} {
          set longest_delay $delay
          set longest [list $previous_pin $pin]
        }
      }
      set previous $arrival
      set previous_pin $pin
    }
    if {$longest ne ""} {
      dict set wires [get_full_name [lindex $longest 1]] $longest
    }
  }
  if {![dict size $wires]} {
    break
  }
  dict for {name pins} $wires {
    lassign $pins driver load
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - driver_x driver_y
    lassign [[sta::sta_to_db_pin $load] getAvgXY] - load_x load_y
    set location [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location $location \
      -buffer_name eco_scan_${round}_$repeaters -net_name eco_scan_net_${round}_$repeaters
    puts "scan enable: pass $pass, a repeater at $location ahead of $name, behind [get_full_name $driver]"
    incr repeaters
  }
  report_margins "scan enable pass $pass"
}

repair_timing -hold -hold_margin $hold_margin
# Hold endpoints that repair_timing leaves under zero (RSZ-0064) get a delay cell beside the pin if their setup
# slack exceeds 1 ns. The others are reported.
set delay_cells 0
foreach end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  if {$setup < 1.0} {
    puts "hold: $name left at [format %.3f [get_property $end slack]] ns, setup slack [format %.3f $setup] ns"
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_hold_${round}_$delay_cells -net_name eco_hold_net_${round}_$delay_cells
  puts "hold: $name at [format %.3f [get_property $end slack]] ns gets a delay cell"
  incr delay_cells
}
puts "electrical: [dict size [electrical_violators]] nets over a limit after the repair"
report_margins "repaired"

# ANTENNA DIODES
set previous_antennas $build/$::env(ECO_FROM)_antennas.rpt
set report [open $previous_antennas]
set sink ""
set diode_pins [dict create]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> sink]} {
    continue
  }
  if {[string match "*(VIOLATED)*" $line] && $sink ne ""} {
    dict set diode_pins $sink 1
  }
}
close $report
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach sink [dict keys $diode_pins] {
  set slash [string last "/" $sink]
  set inst [$block findInst [string range $sink 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna diodes: $sink is not in the design"
  }
  set iterm [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
  set diode [odb::dbInst_create $block $diode_master eco_diode_${round}_$diodes]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr diodes
}
puts "antenna diodes: $diodes sink pins from [file tail $previous_antennas]"

# PLACEMENT
# Unchanged cells are locked. New and resized cells are legalized around them, outside the NWell keep-out beside
# every SRAM.
set keep_out [nwell_keep_out]
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName] &&
      ![in_keep_out $inst $keep_out]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed_cells
  }
}
join_channel
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_keep_out $inst $keep_out]} {
    error "eco: [$inst getName] is in the NWell keep-out after legalization"
  }
}
set rerouted [unroute_changed_nets $before]
puts "eco: $changed_cells cells new, resized or moved, [llength $locked] kept in place, $rerouted nets changed"
global_route -end_incremental

# DETAILED ROUTING
set route_arguments [list -verbose 1 -output_drc $build/${round}_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30]
place_fill
route_with_retries $route_arguments

# ANTENNAS
# The route is written first, and stands if the antenna rounds stop on an error.
write_db $build/${round}_eco.odb
if {[catch {repair_routed_antennas ${round}_eco $route_arguments 3} message]} {
  puts "antennas: the antenna rounds stopped, and the route before them stands: $message"
  file copy -force $build/${round}_eco_antennas_1.rpt $build/${round}_eco_antennas.rpt
} else {
  write_db $build/${round}_eco.odb
}
