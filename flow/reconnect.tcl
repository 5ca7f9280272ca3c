source $::env(SFN_ROOT)/flow/load.tcl

# RECONNECT
# The detailed router can end with a net in pieces and report no violation or open pin, which has been seen on
# core_clk trunk nets under the trunk rule. Each net that flow/open_nets.py finds open in the extraction loses its
# wires and is routed again.
set round $::env(ECO_ROUND)
read_db $build/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_constraints
source $::env(SFN_ROOT)/flow/routing.tcl
set block [ord::get_db_block]

set nets {}
set file [open $build/${round}_open_nets.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "reconnect: no net $name in the design"
  }
  lappend nets $net
}
close $file
puts "reconnect: [llength $nets] open nets: [lmap net $nets {$net getName}]"

if {[llength $nets]} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4-Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.35
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set route_arguments [list -verbose 1 -output_drc $build/${round}_reconnect_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter 30]
  reroute_nets $nets
  route_with_retries $route_arguments
  write_db $build/${round}_reconnect.odb
  if {[catch {repair_routed_antennas ${round}_reconnect $route_arguments 3} message]} {
    puts "antennas: the antenna rounds stopped, and the route before them stands: $message"
  } else {
    write_db $build/${round}_reconnect.odb
  }
} else {
  write_db $build/${round}_reconnect.odb
}
