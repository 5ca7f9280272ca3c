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
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(SFN_ROOT)/flow/routing.tcl

set block [ord::get_db_block]

# ROUTED PARASITICS
# From the extraction stage, scaled for each corner as sign-off scales them.
foreach corner {slow fast} {
  read_spef -corner $corner $build/${round}_extract_$corner.spef
}
report_slack "routed"

# CHANGED NETS
# Each net's pins, with their cells' masters and places, before the repair. A net whose list changes loses its wires
# and is routed again; the others keep theirs.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# The incremental global routes of the repair and of the antenna round count the same room per layer as the global
# route stage. eco-2 ran without these, and after its antenna round the detailed router kept about 150 shorts among
# accumulator read nets on TopMetal1 and Metal4 beside the bank column.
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

# MACRO CLOCK LEAD
# Leads are measured against the register mean on the routed wires.
set lead_low 0.70
set lead_target 0.80
set stage_delay 0.09
proc pin_lead {pin} {
  set mean [mean_clock_arrival core_clk slow]
  set seen [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {$mean - 1e9 * [dict get $seen core_clk slow]}]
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
foreach group {accumulator residual pilot} {
  foreach pin [macro_clock_pins $group] {
    sta::worst_slack_cmd max
    set lead [pin_lead $pin]
    if {$lead < $lead_low} {
      set dropped [drop_near_repeaters $pin]
      puts "macro clock: [get_full_name $pin] lead [format %.3f $lead] ns routed, repeaters taken out: $dropped"
    }
  }
}

# A branch whose mean lead is short of the middle of the band then loses stages from the end of its delay chain,
# about 0.09 ns each at the slow corner. A branch without a chain keeps its lead.
foreach group {accumulator residual pilot} {
  sta::worst_slack_cmd max
  set leads {}
  foreach pin [macro_clock_pins $group] {
    lappend leads [pin_lead $pin]
  }
  set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
  set driver_pin [[$block findInst "macro_clock_${group}_driver"] findITerm A]
  set trimmed 0
  set wanted [expr {int(round(($lead_target - $lead) / $stage_delay))}]
  while {$trimmed < $wanted} {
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
  }
  puts "macro clock: $group mean lead [format %.3f $lead] ns routed, $trimmed delay stages taken out"
}

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.02
report_slack "repaired"

# Cells that the repair left as they were stay in place; new and resized cells are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept $name]
      && [dict get $kept $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $locked] cells kept in place, $rerouted nets changed"

global_route -end_incremental

# DETAILED ROUTING
set route_arguments [list -verbose 1 -output_drc $build/${round}_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30]
place_fill
detailed_route {*}$route_arguments

# ANTENNAS
# The nets that the ECO rerouted and that break the antenna ratio are counted, not repaired. A round of diodes and
# routing after the ECO's route stalled at about 200 violations on TopMetal1 (eco-2, eco-3), so the stage leaves them
# as a miss until a repair that converges is found.
set antennas [antenna_nets $build/${round}_eco_antennas.rpt]
puts "antennas: $antennas nets over the ratio at the end of the stage"

write_db $build/${round}_eco.odb
