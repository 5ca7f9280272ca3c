# One corner a session, since with several corners loaded a timing model takes the slow delays at the fast corner.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(SFN_BUILD)
set corner $::env(HANDOFF_CORNER)
source $build/memory.tcl

# LIBRARIES
define_corners $corner
set corner_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty $platform/lib/$corner_lib
foreach lib [set memory_${corner}_lib] {
  read_liberty $lib
}

read_db $build/6_final.odb
set ::clock_tree_built 1
set ::sdc_mode func
source $::env(SFN_ROOT)/constraints/sfn_echo.sdc

# PARASITICS
# The nominal extraction scaled in its capacitance unit as sign-off scales it for the corner (1.12 slow, 0.88 fast),
# and read back, so that the timing model sees the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set views $build/handoff
file mkdir $views
write_spef $views/sfn_echo_nominal.spef
set unit [dict get {slow 1.12 fast 0.88} $corner]
set nominal [open $views/sfn_echo_nominal.spef]
set scaled [open $views/sfn_echo_$corner.spef w]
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
file delete $views/sfn_echo_nominal.spef
if {$units != 1} {
  error "handoff: expected one '*C_UNIT 1 PF' line in the extracted SPEF, found $units"
}
read_spef $views/sfn_echo_$corner.spef

# TIMING MODEL
# The model counts from the clock pins, so the source latency is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/sfn_echo_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sfn_echo.lef
  write_verilog $views/sfn_echo.v
  write_sdc -no_timestamp $views/sfn_echo.sdc
}
