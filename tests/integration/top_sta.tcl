set corner $::env(CORNER)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_liberty $views/sfn_echo_$corner.lib
read_verilog $::env(SFN_ROOT)/tests/integration/integration_top.v
link_design integration_top
read_sdc $::env(SFN_ROOT)/tests/integration/integration_top.sdc
check_setup -verbose

# FIGURES
source $::env(SFN_ROOT)/tests/integration/figures.tcl
report_figures "top" -include_internal_latency
report_checks -from [get_ports {pilot_data[0]}] -path_delay min_max -format full_clock_expanded -digits 3
report_checks -to [get_ports {bist_dout[0]}] -path_delay max -format full_clock_expanded -digits 3
