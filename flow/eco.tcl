source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints
# The test controls stay free, so that shift paths get hold repair in the functional clocks.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source $::env(SFN_ROOT)/flow/routing.tcl

set block [ord::get_db_block]

# EXTRACTION
# The routed wires are extracted with the platform's rules and read at both corners; the repairs below work on them.
# Sign-off times the slow corner with maximum and the fast corner with minimum capacitance, the nominal extraction
# scaled by 1.12 and 0.88 in its SPEF's capacitance unit (signoff-1; 'signoff help timing', corners). The copies for
# the two corners take the same units, so that the repair sees the wires as sign-off will.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
foreach {corner unit} {slow 1.12 fast 0.88} {
  set nominal [open $build/5_3_eco_routed.spef]
  set scaled [open $build/5_3_eco_routed_$corner.spef w]
  set units 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $unit PF"
      incr units
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {$units != 1} {
    error "eco: expected one '*C_UNIT 1 PF' line in the extracted SPEF, found $units"
  }
  read_spef -corner $corner $build/5_3_eco_routed_$corner.spef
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

remove_fillers
global_route -start_incremental
set before [net_pins]
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}

# MACRO CLOCK LEAD
# A branch whose lead on the routed wires is short of the band loses stages from the end of its delay chain, about
# 0.09 ns each at the slow corner, down to the middle of the band. A branch without a chain keeps its lead.
set lead_target 0.80
set stage_delay 0.09
proc macro_lead {group} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  set leads {}
  foreach pin [get_pins -of_objects [get_nets "macro_clock_${group}_*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      continue
    }
    set seen [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend leads [expr {$mean - 1e9 * [dict get $seen core_clk slow]}]
  }
  return [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
}
foreach group {accumulator residual pilot} {
  set lead [macro_lead $group]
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
  puts "macro clock: $group lead [format %.3f $lead] ns routed, $trimmed delay stages taken out"
}


# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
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

# The router reads back a wire point that carries an extension (its own off-grid pin access) as a diagonal to the
# next path, and stops routing that net (DRT-1010, seen on the routed database of route-6). Such nets lose their
# wires too and are routed again.
proc has_extended_point {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
}
set extended 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [has_extended_point $wire]} {
    odb::dbWire_destroy $wire
    incr extended
  }
}
puts "eco: $extended more nets with extended wire points routed again"
global_route -end_incremental

# DETAILED ROUTING
set route_arguments [list -verbose 1 -output_drc $build/5_3_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30]
place_fill
detailed_route {*}$route_arguments
# The ECO touches few nets, so one antenna round follows it.
repair_routed_antennas 5_3_eco $route_arguments 1

write_db $build/5_3_eco.odb
