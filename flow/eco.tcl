source $::env(SFN_ROOT)/flow/load.tcl

# ROUND
# Each round of the ECO repairs the database of the stage before it on that database's own extraction: round 5_3
# works on detailed routing, round 5_4 on the first round's result (flow/flow.mk).
set round $::env(ECO_ROUND)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_constraints
# The test controls stay free, so that shift paths get hold repair in the functional clocks.
unset_case_analysis [get_ports {test_mode scan_en}]
# The memory-test inputs of the banks are repaired for hold against 0.15 ns of uncertainty at their clock pins
# instead of 0.05 ns, because the reroute after the repair can take more than the hold margin from pins behind the
# memory-test clock's delay stages. Sign-off times these pins with the specification's uncertainty.
set_clock_uncertainty -hold 0.15 [get_pins -hierarchical */A_BIST_CLK]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(SFN_ROOT)/flow/routing.tcl

set block [ord::get_db_block]

# The incremental global routes of the repair count the same room per layer as the global route stage. eco-2 ran
# without these, and after its antenna round the detailed router kept about 150 shorts among accumulator read nets on
# TopMetal1 and Metal4 beside the bank column. A TopMetal1 adjustment of 0.5 left the detailed route of the third
# round exactly as it was (eco-5b).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.35
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

remove_fillers
global_route -start_incremental
set before [net_pins]
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}

# ROUTED PARASITICS
# From the extraction stage, scaled for each corner as sign-off scales them. Every net is first estimated from its
# placement, so that the repair estimates the nets that it changes; without that it falls back to wire-load models,
# which gave the new buffers of eco-3 and eco-4 no wire at all and left 0.26 ns of setup and 111 slew and capacitance
# misses on the extracted wires. The extraction of eco-4 reads 1.12 to 1.23 times the placement estimate (median by
# net size), so the estimate is scaled by 1.25.
scale_wire_rc 1.25

# The parasitics are read after the fill is out, and again after any change made through the database, since the
# resizer stops on nets that changed behind its back (EST-0104).
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/${::round}_extract_$corner.spef
  }
}
read_parasitics
report_slack "routed"

# SKEW TRIM
# The routed wires spread the register tree's ends again, chiefly behind the lane product gates and the read gates
# of the residual banks. As in the tree stage, every subtree whose registers all arrive more than 0.42 ns ahead of the latest register, and whose latest
# register can take one more stage, gets a buffer in front of it, one stage a round. The 0.03 ns below the skew aim of
# 0.45 ns is left for the difference between this extraction and sign-off's. Nets under the trunk rule keep their
# wires, so a subtree that hangs from the trunk is padded at its branches instead.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set seen [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $seen core_clk slow]} {
      dict set arrivals [$inst getName] [expr {1e9 * [dict get $seen core_clk slow]}]
    }
  }
  return $arrivals
}
proc subtree_span {net arrivals} {
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $arrivals [$inst getName]]} {
      set time [dict get $arrivals [$inst getName]]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    } elseif {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
      set output [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lassign [subtree_span $output $arrivals] sub_low sub_high
        set low [expr {min($low, $sub_low)}]
        set high [expr {max($high, $sub_high)}]
      }
    }
  }
  return [list $low $high]
}
proc trim_subtree {net arrivals floor ceiling} {
  set pads {}
  set trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $arrivals [$inst getName]]} {
      if {[dict get $arrivals [$inst getName]] < $floor && !$trunk} {
        lappend pads $iterm
      }
      continue
    }
    if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
      continue
    }
    set output [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [subtree_span $output $arrivals] low high
    if {$low >= $floor} {
      continue
    }
    if {$high < $ceiling && !$trunk} {
      lappend pads $iterm
    } else {
      trim_subtree $output $arrivals $floor $ceiling
    }
  }
  if {[llength $pads]} {
    lappend ::trim_pads [list $net $pads]
  }
}
set skew_target 0.42
set trim_stage 0.12
set micron [$block getDbUnitsPerMicron]
set clock_root [[[$block findInst clock_input_buffer_core_clk] findITerm X] getNet]
set padded 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set arrivals [register_arrivals]
  set times [lsort -real [dict values $arrivals]]
  set early [lindex $times 0]
  set late [lindex $times end]
  set ::trim_pads {}
  trim_subtree $clock_root $arrivals [expr {$late - $skew_target}] [expr {$late - $trim_stage}]
  puts "skew trim: pass $pass, registers [format %.3f $early] to [format %.3f $late] ns routed, [llength $::trim_pads] pads"
  if {![llength $::trim_pads]} {
    break
  }
  foreach item $::trim_pads {
    lassign $item net iterms
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $iterms] / $micron}] [expr {double($sum_y) / [llength $iterms] / $micron}]]
    set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set arguments [list -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
      -buffer_name clock_trim_${round}_ -net_name clock_trim_net_${round}_]
    if {[llength $loads] > 1} {
      lappend arguments -net [get_nets [$net getName]]
    }
    insert_buffer {*}$arguments
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr padded
  }
  read_parasitics
}
puts "skew trim: $padded buffers"

# MACRO CLOCK LEAD
# Leads are measured against each bank's read registers on the routed wires.
set lead_low 0.70
set stage_delay 0.09
proc pin_lead {pin} {
  set read_mean [read_register_arrival [sta::sta_to_db_inst [$pin instance]] slow]
  set seen [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {$read_mean - 1e9 * [dict get $seen core_clk slow]}]
}
proc macro_clock_pins {group} {
  sta::worst_slack_cmd max
  set pins {}
  foreach pin [get_pins -of_objects [get_nets "macro_clock_${group}_*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "eco: no SRAM clock pin on the $group branch"
  }
  return $pins
}

# The wire repair of the branch can put a repeater beside the stage that drives it, and the banks behind it then
# arrive one stage late (accumulator banks 0 and 2 at 0.645 ns against 0.767 for banks 1 and 3, clock-4). Behind a
# bank that is short of the band, a repeater within 20 um of its driver is taken out and its loads join its input.
proc drop_near_repeaters {pin} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set dropped {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set stage [[$net getFirstOutput] getInst]
    set input [$stage findITerm A]
    if {$input eq "NULL" || [string match "*_driver" [$stage getName]]} {
      break
    }
    set input_net [$input getNet]
    set previous [[$input_net getFirstOutput] getInst]
    lassign [$stage getLocation] x y
    lassign [$previous getLocation] previous_x previous_y
    if {abs($x - $previous_x) + abs($y - $previous_y) < 20 * $micron} {
      set output_net [[$stage findITerm X] getNet]
      foreach load [$output_net getITerms] {
        if {[$load getInst] ne $stage} {
          $load disconnect
          $load connect $input_net
        }
      }
      lappend dropped [$stage getName]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output_net
      set net $input_net
      continue
    }
    set net $input_net
  }
  return $dropped
}
# A stage of delay goes in ahead of a clock buffer's input, beside it.
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
proc delay_input {input name} {
  set block [ord::get_db_block]
  set previous [$input getNet]
  set next [odb::dbNet_create $block "${name}_net"]
  $next setSigType CLOCK
  set stage [odb::dbInst_create $block $::delay_master $name]
  $stage setLocation {*}[[$input getInst] getLocation]
  $stage setPlacementStatus PLACED
  $input disconnect
  [$stage findITerm A] connect $previous
  [$stage findITerm X] connect $next
  $input connect $next
}

# Behind a bank that is short of the band, a near repeater is taken out first. The band's top is 0.87 ns at the slow
# corner, since the fast lead is 0.46 times the slow one and the fast band ends at 0.4 ns.
set lead_high 0.87
set clock_changes 0
foreach group {accumulator residual pilot} {
  foreach pin [macro_clock_pins $group] {
    sta::worst_slack_cmd max
    set lead [pin_lead $pin]
    if {$lead < $lead_low} {
      set dropped [drop_near_repeaters $pin]
      incr clock_changes [llength $dropped]
      puts "macro clock: [get_full_name $pin] lead [format %.3f $lead] ns routed, repeaters taken out: $dropped"
    }
  }
}
if {$clock_changes} {
  read_parasitics
}

# The banks of one role lead their own read registers by different amounts, since those registers sit behind
# different gate clones. The role's delay chain is therefore trimmed, one
# stage at a time on the routed wires, until its shortest bank reaches the role's target, and a role whose shortest
# bank is over the band gains stages ahead of its driver. The banks that then lead by more than the band get stages
# ahead of their own leaf, one per pass.
proc shortest_lead {group} {
  sta::worst_slack_cmd max
  return [tcl::mathfunc::min {*}[lmap pin [macro_clock_pins $group] {pin_lead $pin}]]
}
foreach group {accumulator residual pilot} {
  set target [dict get $macro_clock_lead $group]
  set shortest [shortest_lead $group]
  set driver_pin [[$block findInst "macro_clock_${group}_driver"] findITerm A]
  set trimmed 0
  while {$shortest + $stage_delay / 2 < $target} {
    set chain_net [$driver_pin getNet]
    if {![string match "macro_clock_${group}_delay_*" [$chain_net getName]]} {
      break
    }
    set stage_buffer [[$chain_net getFirstOutput] getInst]
    set previous [[$stage_buffer findITerm A] getNet]
    $driver_pin disconnect
    odb::dbInst_destroy $stage_buffer
    odb::dbNet_destroy $chain_net
    $driver_pin connect $previous
    incr trimmed
    read_parasitics
    set shortest [shortest_lead $group]
  }
  set added 0
  while {$shortest > $lead_high && $added < 4} {
    delay_input $driver_pin "macro_clock_${group}_delay_${round}_$added"
    incr added
    read_parasitics
    set shortest [shortest_lead $group]
  }
  puts "macro clock: $group shortest lead [format %.3f $shortest] ns routed, $trimmed delay stages taken out, $added added"
  incr clock_changes [expr {$trimmed + $added}]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set long_pins {}
  foreach group {accumulator residual pilot} {
    foreach pin [macro_clock_pins $group] {
      set lead [pin_lead $pin]
      if {$lead > $lead_high} {
        lappend long_pins [list $group $pin $lead]
      }
    }
  }
  if {[llength $long_pins] == 0} {
    break
  }
  foreach item $long_pins {
    lassign $item group pin lead
    set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    delay_input [$leaf findITerm A] "macro_clock_${group}_delay_${round}_[$leaf getName]_$pass"
    puts "macro clock: [get_full_name $pin] lead [format %.3f $lead] ns routed, one stage ahead of its leaf"
    incr clock_changes
  }
  read_parasitics
}
foreach group {accumulator residual pilot} {
  set leads [lmap pin [macro_clock_pins $group] {format %.3f [pin_lead $pin]}]
  puts "macro clock: $group leads $leads ns routed"
}

# CLOCK PIN SLEW
# A few leaf buffers of the register tree sit across a macro from their flops (the drain pass flop and the site
# accumulators of lane 0 beyond accumulator bank 2), and their long wires give those clock pins over 0.2 ns of slew
# at the slow corner. The flops over the limit get a buffer of the leaf's own size at their centre.
set clock_slew_limit 0.15
set slow_clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend slow_clock_pins [get_nets -of_objects $pin] $pin
  }
}
set clock_buffers 0
dict for {net pins} $slow_clock_pins {
  set db_net [sta::sta_to_db_net $net]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $pins] / double($micron)}] [expr {$y / [llength $pins] / double($micron)}]]
  insert_buffer -buffer_cell [[[[$db_net getFirstOutput] getInst] getMaster] getName] -net $net -load_pins $pins \
    -location $location -buffer_name eco_clock_${round}_$clock_buffers -net_name eco_clock_net_${round}_$clock_buffers
  puts "clock slew: [llength $pins] pins of [$db_net getName] behind a buffer at $location"
  incr clock_buffers
}

# REPAIR
repair_design -slew_margin 20 -cap_margin 20

# Drivers that the repair leaves over their slew or capacitance limit on the extracted wires, mostly two-pin nets that
# run around a macro, get a strong buffer beside them.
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
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_drive_${round}_$drive_buffers -net_name eco_drive_net_${round}_$drive_buffers
  incr drive_buffers
}
puts "electrical: $drive_buffers drivers buffered, [dict size [electrical_violators]] nets still over a limit"

# The setup margin covers the longer routes of the changed nets; the placement estimate of the nets that cross a
# macro can read a third of their extracted capacitance.
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffer_removal
report_slack "setup repair"

# REBUFFER ROWS
# The setup repair strings rebuffer cells in rows of sg13g2_buf_1 with a few fF on each stage, which cost nanoseconds
# on the routed wires. As in the repair stage, the cells that stand in such a row are taken out, and the setup repair
# runs again by sizing, pin swaps and cloning only, so that no new row forms. The cells are taken out through the
# database, because the resizer's buffer removal merges the two nets and the incremental global route then stops
# (GRT-0703). Each net that took over a row gets a new name, so
# that the extraction, which still holds the net's old and shorter wire under the old name, no longer annotates it and
# the net is estimated from its placement.
proc is_rebuffer {inst} {
  return [string match rebuffer* [$inst getName]]
}
# The net that feeds a cell's row: the input of the row's first cell.
proc row_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_rebuffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
# The nets of scan_en's buffer tree, from the port through every buffer.
proc scan_enable_nets {} {
  set nets [dict create]
  set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}
proc rebuffer_rows {} {
  set chained {}
  set scan_nets [scan_enable_nets]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    # Rows in scan_en's tree stay, because the second repair may not buffer and would leave thousands of scan
    # enable pins late.
    if {[dict exists $scan_nets [[row_source $inst] getName]]} {
      continue
    }
    set before [[[$inst findITerm A] getNet] getFirstOutput]
    set in_row [expr {$before ne "NULL" && [is_rebuffer [$before getInst]]}]
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && [is_rebuffer [$load getInst]]} {
        set in_row 1
      }
    }
    if {$in_row} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}
proc take_out_rows {names} {
  set block [ord::get_db_block]
  set merged {}
  set taken 0
  foreach name $names {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[llength [$input_net getBTerms]] || [llength [$output_net getBTerms]]} {
      continue
    }
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend merged [$input_net getName]
    incr taken
  }
  set renamed 0
  foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set fresh [odb::dbNet_create $block "eco_row_net_${::round}_$renamed"]
    $fresh setSigType [$net getSigType]
    $fresh setDoNotTouch [$net isDoNotTouch]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    incr renamed
  }
  puts "rebuffer rows: $taken cells taken out, $renamed nets renamed"
}
set chained [rebuffer_rows]
puts "rebuffer rows: [llength $chained] cells in rows"
if {[llength $chained]} {
  take_out_rows $chained
  read_parasitics
  report_slack "rows taken out"
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffer_removal -skip_buffering
  puts "rebuffer rows: [llength [rebuffer_rows]] cells in rows after the second setup repair"
}
# The hold margin is 0.05 ns, because the reroute after the repair can cost up to 0.1 ns on paths whose capture clock
# runs round a bank.
repair_timing -hold -hold_margin 0.05
report_slack "repaired"

# ANTENNA DIODES
# The sink pins that the round before left over the antenna ratio get a diode before routing, since a diode round
# after the ECO's route stalled (eco-2, eco-3).
set previous_antennas $build/[string map {_route ""} $::env(ECO_FROM)]_antennas.rpt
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
    puts "antenna diodes: $sink is no longer in the design"
    continue
  }
  set iterm [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
  set diode [odb::dbInst_create $block $diode_master eco_diode_${round}_$diodes]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr diodes
}
puts "antenna diodes: $diodes sink pins from [file tail $previous_antennas]"

# NWELL KEEP-OUT
# The floorplan's blockages keep the rows beside every SRAM free (flow/macros.tcl); a cell that the repair put there
# is moved out.
set keep_out [nwell_keep_out]

# Cells that the repair left as they were stay in place; new and resized cells, and cells in the keep-out, are
# legalized around them.
set locked {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[in_keep_out $inst $keep_out]} {
    incr moved
    continue
  }
  if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_channel
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set left 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_keep_out $inst $keep_out]} {
    incr left
  }
}
if {$left} {
  error "eco: $left cells still in the NWell keep-out after legalization"
}
puts "nwell keep-out: [llength $keep_out] zones, $moved cells moved out"


set rerouted [unroute_changed_nets $before]

puts "eco: [llength $locked] cells kept in place, $rerouted nets changed"

global_route -end_incremental

# DETAILED ROUTING
set route_arguments [list -verbose 1 -output_drc $build/${round}_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30]
place_fill
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [in_keep_out $inst $keep_out]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "nwell keep-out: $fill_removed fill cells taken out"
route_with_retries $route_arguments

# ANTENNAS
# The rerouted nets can go over the antenna ratio (87 nets after the first round on the fenced layout, eco-6), so
# they get diodes and are routed again, as in the detailed routing stage. Any net still over the ratio is counted,
# and the next round gives its pins a diode before its route.
# The round's route is written before the antenna rounds. If they stop on an error, that route stands, and its
# first report names the pins that the next round gives diodes.
write_db $build/${round}_eco.odb
if {[catch {repair_routed_antennas ${round}_eco $route_arguments 3} message]} {
  puts "antennas: the antenna rounds stopped, and the route before them stands: $message"
  file copy -force $build/${round}_eco_antennas_1.rpt $build/${round}_eco_antennas.rpt
} else {
  write_db $build/${round}_eco.odb
}
