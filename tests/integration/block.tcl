set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(SFN_BUILD)
source $build/memory.tcl

# DESIGN
define_corners $corner
read_liberty $platform/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
foreach lib [set memory_${corner}_lib] {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/handoff/sfn_echo_$corner.spef
set ::clock_tree_built 1
source $::env(SFN_ROOT)/constraints/func.sdc

# FIGURES
# Once with the SDC's derates, once without them, since the timing model is written without derates.
source $::env(SFN_ROOT)/tests/integration/figures.tcl
report_figures "block derated"
unset_timing_derate
report_figures "block"
