source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/4_3_repair.odb
set ::clock_tree_built 1
read_constraints
# The test controls stay free, so that shift paths get hold repair in the functional clocks.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts "$label: $corner setup [format %.3f $setup] hold [format %.3f $hold] ns"
  }
}

# Global routing runs with -allow_congestion, so that a congested result is written and can be read. Every route
# runs with -verbose, since only then does an incremental route print the router's congestion report, and the
# overflow is read from that report's total line each time. A route without a total line stops the stage. The stage
# fails at its end while any overflow is left.
set ::overflow ""
proc routed {label script} {
  utl::teeStringBegin
  uplevel #0 $script
  set log [utl::teeStringEnd]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log]
  if {![llength $totals]} {
    error "$label: no overflow total in the router's report"
  }
  set ::overflow [lindex $totals end]
  puts "$label: overflow $::overflow"
  return $log
}

# GLOBAL ROUTING
# Half of Metal2 is kept for pin access and a third of Metal3. The upper layers keep their whole capacity, since
# Metal5 is the only horizontal layer over the SRAMs and the accumulator's wires cross them (route-2).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.0
# TopMetal1's wires are 1.64 um wide at 1.64 um spacing, 3.28 um apart, but its tracks run at the LEF's pitch of
# 2.28 um, so global routing counted about 1.44 times the room that the detailed router finds, and the router then
# shorted wires over accumulator banks 2 and 3 (route-9). The adjustment takes that share and the straps' share.
set_global_routing_layer_adjustment TopMetal1 0.35
# Over the SRAMs, Metal4 is broken up by the banks' own obstructions and upright supply pins, and the detailed router
# shorted wires to those pins there (route-9). A routing obstruction on Metal4 over every bank keeps both routers
# off it, so that wires cross the banks on Metal5 and TopMetal1 or pass beside them.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [memory_instances [find_memories]] {
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
routed "global route" {global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/5_1_congestion.rpt -verbose}
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR
# Slew, load and setup are repaired on the routed wires' parasitics, at both corners, then hold. Each repair is
# legalized and its moved nets routed again.
proc reroute_moved {} {
  global_route -start_incremental
  join_channel
  detailed_placement
  routed "incremental route" {global_route -end_incremental -allow_congestion -verbose}
  estimate_parasitics -global_routing
}
repair_design -slew_margin 10 -cap_margin 10
reroute_moved
report_slack "design repaired"
# The setup repair here sizes, swaps pins and clones, but inserts no buffers, because its rebuffer rows of
# sg13g2_buf_1 read met on estimates and cost nanoseconds once legalized and routed. The repair stage before this one
# has buffered the long wires.
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_buffering
reroute_moved
report_slack "setup repaired"
repair_timing -hold -hold_margin 0.03
reroute_moved
report_slack "hold repaired"

# ANTENNAS
# Diodes go in beside the gates of each net over the ratio, with a margin of 30%, and their nets are routed again, in
# one round; further rounds add jumpers only, because the router's own legalizer cannot place a diode for a net of the
# accumulator's channel, whose group admits it only inside (DPL-0036). Nets that jumpers leave over the ratio get their diodes in the detailed routing stage, which places them in the
# channel's group (flow/routing.tcl).
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
repair_antennas sg13g2_antennanp -iterations 4 -ratio_margin 30 -jumper_only
check_antennas -report_file $build/5_1_antennas.rpt

estimate_parasitics -global_routing
report_slack "global route final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_design_rules.rpt
report_design_area

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# OVERFLOW AFTER THE ANTENNA REPAIR
# The repair reroutes its nets without a congestion report, so an incremental route with nothing left to route prints
# the count. It runs after the database is written, because it saves every guide again under new numbers. A count
# route that reroutes any net would leave the written routes behind the counted ones, so it stops the stage.
set log [routed "antenna repair" {
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -verbose
}]
if {[regexp {rerouting (\d+) nets} $log -> rerouted] && $rerouted > 0} {
  error "antenna repair: the count route rerouted $rerouted nets after 5_1_grt.odb was written"
}

# Detailed routing starts only from a global route without overflow.
if {$::overflow != 0} {
  error "global route: overflow $::overflow after repair; 5_1_grt.odb is written for reading, but the stage fails"
}
