source $::env(SFN_ROOT)/flow/load.tcl

# The routed database: the ECO stage's unless FINAL_FROM names another (flow/flow.mk).
read_db $build/$::env(FINAL_FROM).odb
set ::clock_tree_built 1
read_constraints

# CHECKS
check_placement -verbose
check_antennas -report_file $build/6_antennas.rpt
if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}

# NAMES
# The antenna rounds name their diodes after the stage (5_2_diode_1_0), which is no Verilog identifier, so the netlist
# did not parse in sign-off (signoff-7). Such cells take a prefix before the views are written.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^[0-9]} [$inst getName]]} {
    $inst rename "antenna_[$inst getName]"
    incr renamed
  }
}
puts "names: $renamed cells renamed"

# SUPPLIES
# Every cell, fill included, on VDD and VSS.
global_connect

# VIEWS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
report_design_area

# PICTURE
save_image -resolution 1.0 $build/6_final.png
