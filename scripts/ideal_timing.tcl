# Ideal-wire timing of a synthesized netlist at the slow corner, for comparing synthesis settings before placement.
# Run with OpenSTA: NETLIST=build/sfn_echo/1_synth.v FLOW_HOME=... sta -no_init -exit scripts/ideal_timing.tcl
# It prints the worst setup slack of each endpoint group below on core_clk at 8.68 ns, with no wire parasitics, inputs
# driven by sg13g2_buf_4 and no clock tree. Nets that the placement buffers (resets, enables) read far too slow
# here, so only paths without such nets compare.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sfn_echo
create_clock -name core_clk -period 8.68 [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
foreach pattern {u_accumulator.u_derotator.u_quadrature.result*/D u_accumulator.u_derotator.u_in_phase.result*/D
                 u_accumulator.write_data*/D u_extractor.square*/D} {
  set pins [get_pins -hierarchical $pattern]
  if {![llength $pins]} {
    error "ideal timing: no pin matches $pattern"
  }
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      error "ideal timing: $pin is not timed"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "$pattern: [llength $pins] pins, worst slack [format %.3f $worst] ns"
}
report_checks -path_delay max -to [get_pins -hierarchical u_accumulator.write_data*/D] -digits 3
