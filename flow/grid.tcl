source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/2_3_scan.odb
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the level above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The SRAM supplies are upright Metal4 pins, some only 38.8 um long at the pin edge. Metal5 straps at a 12 um pitch
# cross each of them at least twice in either orientation.
set memory_masters {}
foreach inst [memory_instances [find_memories]] {
  lappend memory_masters [[$inst getMaster] getName]
}
foreach master [lsort -unique $memory_masters] {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE
  add_pdn_stripe -grid $master -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_4_grid.odb
