source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints

source $::env(SFN_ROOT)/flow/routing.tcl

# DETAILED ROUTING
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# The router's passes are capped, so that a region it cannot clear ends the stage with its violations counted.
set route_arguments [list -verbose 1 -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30]
place_fill
detailed_route {*}$route_arguments

# ANTENNAS
# Diodes went in at global routing with a margin. Nets that the final wires still put over the ratio get diodes here,
# with incremental global routes that count the room per layer as the global route stage does. The route is written
# first, and if the antenna rounds stop on an error it stands, with its first report naming the pins that the ECO
# gives diodes.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.35
write_db $build/5_2_route.odb
if {[catch {repair_routed_antennas 5_2 $route_arguments 2} message]} {
  puts "antennas: the antenna rounds stopped, and the route before them stands: $message"
  file copy -force $build/5_2_antennas_1.rpt $build/5_2_antennas.rpt
} else {
  write_db $build/5_2_route.odb
}
