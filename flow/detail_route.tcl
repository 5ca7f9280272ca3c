source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fill goes in before routing; decap cells are left out, since the kit's decaps break its rules beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
# Fill cells come after the grid was connected, so their supply pins join VDD and VSS here.
global_connect
check_placement -verbose

# DETAILED ROUTING
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# The router's passes are capped, so that a region it cannot clear ends the stage with its violations counted.
set route_arguments [list -verbose 1 -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30]
detailed_route {*}$route_arguments

# ANTENNAS
# A repair of the routed wires reruns the router on every touched net, which this pass had no time for: the
# violations are counted here and by the sign-off run.
check_antennas -report_file $build/5_2_antennas.rpt

write_db $build/5_2_route.odb
