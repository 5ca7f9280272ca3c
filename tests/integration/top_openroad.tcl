set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/sfn_echo.lef
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $views/sfn_echo_slow.lib
read_liberty -corner fast $views/sfn_echo_fast.lib
read_verilog $::env(SFN_ROOT)/tests/integration/integration_top.v
link_design integration_top

# FLOORPLAN
# The block at the core's origin, with about 100 um of chip around it.
initialize_floorplan -die_area {0 0 2678.4 1969.38} -core_area {100.32 98.28 2578.08 1871.1} -site CoreSite
set block [[ord::get_db_block] findInst u_echo]
$block setOrigin 100320 98280
$block setPlacementStatus FIRM
set master [$block getMaster]
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
puts "u_echo: [$master getName], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins, placed at [$block getOrigin]"
check_placement -verbose

# TIMING
read_sdc $::env(SFN_ROOT)/tests/integration/integration_top.sdc
report_checks -from [get_ports {ahb_haddr[2]}] -path_delay max -corner slow -digits 3
report_checks -from [get_ports {ahb_haddr[2]}] -path_delay min -corner fast -digits 3
