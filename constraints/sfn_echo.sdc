source /opt/signoff/sdc.tcl

# MODE
# func.sdc and shift.sdc set the mode and read this file.
if {![info exists ::sdc_mode] || $::sdc_mode ni {func shift}} {
  error "sfn_echo.sdc: read it through func.sdc or shift.sdc"
}
set mode $::sdc_mode

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name core_clk -period 40.000 [get_ports core_clk]
  create_clock -name fe_clk -period 40.000 [get_ports fe_clk]
  create_clock -name hclk -period 40.000 [get_ports hclk]
  set_clock_uncertainty -setup 1.2 [get_clocks {core_clk fe_clk hclk}]
} else {
  create_clock -name core_clk -period 8.680 [get_ports core_clk]
  create_clock -name fe_clk -period 32.552 [get_ports fe_clk]
  create_clock -name hclk -period 20.000 [get_ports hclk]
  set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
  set_clock_uncertainty -setup 0.977 [get_clocks fe_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks hclk]
}
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fe_clk hclk}]

# TEST CONTROLS
if {$mode eq "shift"} {
  # Scan shift: reset synchronisers bypassed. scan_en stays free and is timed as an input below.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Function: reset synchronisers and clock gates act.
  set_case_analysis 0 [get_ports test_mode]
  # Function: flops take their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
}

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {pilot_ready bist_dout[*]}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
# The tester's scan outputs are taken as loaded like the other test port, BIST.
set_load 0.010 [get_ports {scan_out[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PILOT STREAM
set outside [at_mean_arrival fe_clk]
set pilot_inputs [get_ports {pilot_valid pilot_data[*] pilot_first pilot_frame[*] pilot_slot[*] pilot_symbol[*]}]
set_input_delay {*}$outside -max 14.6 $pilot_inputs
set_input_delay {*}$outside -min 0.0 $pilot_inputs
set_output_delay {*}$outside -max 14.6 [get_ports pilot_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pilot_ready]

# AHB-LITE SLAVE
set outside [at_mean_arrival hclk]
# The AHB system releases hresetn synchronously to hclk, and the bus-facing flops take it as delivered, so it has the
# bus inputs' budget and keeps its removal check.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# MEMORY TEST
set outside [at_mean_arrival core_clk]
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_men bist_wen bist_ren bist_din[*] bist_bm[*]}]
set_input_delay {*}$outside -max 4.3 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 4.3 [get_ports {bist_dout[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_dout[*]}]

# SCAN CHAINS
# Chains 0 to 5 are on core_clk, 6 on fe_clk and 7 on hclk. Each takes the budget of its domain's functional ports.
foreach {clock budget chains} {core_clk 4.3 {0 1 2 3 4 5} fe_clk 14.6 {6} hclk 10.0 {7}} {
  set outside [at_mean_arrival $clock]
  set scan_inputs {}
  set scan_outputs {}
  foreach chain $chains {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$outside -max $budget [get_ports $scan_inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
  set_output_delay {*}$outside -max $budget [get_ports $scan_outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $scan_outputs]
}

# SCAN ENABLE
# One tester pin switches every chain, so scan_en takes the tightest scan port budget, the core domain's 4.3 ns, on
# each of the three clocks. Timed from one clock into another domain, its paths are crossings and take the crossings'
# bounds below, which bind far more than the shift period. In function it is held at 0, and the delays stay so that
# the flow, which frees scan_en, keeps its tree within those bounds.
foreach clock {core_clk fe_clk hclk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4.3 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}
foreach {launch capture} {fe_clk hclk hclk fe_clk} {
  # fe_clk and hclk share no other crossing, so scan_en's paths between them get a bound of their own.
  set_max_delay -ignore_clock_latency 8.68 -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
  # Asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
}

# CLOCK CROSSINGS
# The bounds hold in shift as well: the tester's three clocks keep no phase, and each chain stays in its domain.
# Pilot FIFO write pointer and fe reset flag, into four- and two-stage synchronisers.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Pilot FIFO read pointer and core reset flag, into the write side's synchronisers.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks core_clk] -to [get_clocks fe_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
# Register request toggle with its held address and data, report FIFO read pointer and the hclk reset flag.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks hclk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge toggle with its held data, report FIFO write pointer and words, core flags.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks core_clk] -to [get_clocks hclk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ASYNCHRONOUS RESETS
# core_rst_n and fe_rst_n assert at any time and release through reset_sync. In test they reach their flops directly.
set_max_delay -ignore_clock_latency 8.68 -from [get_ports {core_rst_n fe_rst_n}]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]
