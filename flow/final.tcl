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
# A cell name that starts with a digit is no Verilog identifier, and sign-off cannot parse a netlist with one. Any
# such cell, a router diode among them, takes a prefix here.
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
