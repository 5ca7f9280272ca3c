source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/4_3_repair.odb
set ::clock_tree_built 1
read_constraints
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

# GLOBAL ROUTING
# Half of Metal2 is kept for pin access and a third of Metal3. The upper layers keep their whole capacity, since
# Metal5 is the only horizontal layer over the SRAMs and the accumulator's wires cross them (route-2).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# About 700 to 1,000 of overflow over the accumulator banks stays however many iterations run (route-3), so it is left
# to the detailed router.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# REPAIR
# Timing is repaired before the route (4_3_repair). A repair here needs an incremental route, which took over
# 15 minutes in the congested corner without ending (route-3), so this pass leaves the remaining misses to an ECO.

# ANTENNAS
# Each round of antenna repair here reran the congested global route for over ten minutes (route-4), so the
# violations are only counted here and repaired once the wires are final.
check_antennas -report_file $build/5_1_antennas.rpt

estimate_parasitics -global_routing
report_slack "global route final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_design_rules.rpt
report_design_area

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
