source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/2_4_grid.odb
read_constraints

# GLOBAL PLACEMENT
# A first pass without pins lets the pins then follow their cells, within their edges.
set density 0.60
global_placement -skip_io -density $density
source $::env(SFN_ROOT)/flow/pins.tcl
global_placement -timing_driven -routability_driven -density $density

# DESIGN REPAIR
# Synthesis leaves one tie cell for each constant, loaded with every tied SRAM mask pin: each load gets its own.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
# Repair skips nets under case analysis, so the test controls are freed here. The next stage reads the SDC again.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement
repair_design
global_connect
report_design_area

write_db $build/3_1_global.odb
