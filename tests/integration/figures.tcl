# SAMPLE PORTS
set sample_inputs {
  pilot_valid fe_clk
  pilot_data[0] fe_clk
  ahb_haddr[2] hclk
  ahb_hwdata[0] hclk
  bist_addr[0] core_clk
  bist_din[0] core_clk
}
set sample_outputs {
  pilot_ready fe_clk
  ahb_hrdata[0] hclk
  irq hclk
  bist_dout[0] core_clk
}
set sample_clocks {core_clk fe_clk hclk}

proc figure {label seconds} {
  puts [format "FIGURE %-28s %8.3f" $label [expr {$seconds * 1e9}]]
}

# Every figure counts from the inputs of the drivers that the SDC puts on the ports, so that the block's own timing
# and the top with the timing model give the same figure for the same port.
# Setup (max) or hold (min) requirement of an input at its clock pin, the worst over the registers that it reaches,
# as write_timing_model takes it. The input's own delay is taken off, and the clock's edge time is not in its path.
proc input_check {port clock side} {
  set worst ""
  set margin ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
      continue
    }
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set latency [[$end target_clk_path] arrival]
    if {$side eq "max"} {
      set value [expr {$data - $latency + [$end margin]}]
    } else {
      set value [expr {$latency - $data + [$end margin]}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set margin [$end margin]
    }
  }
  if {$worst eq ""} {
    error "figures: no $side check from $port on $clock"
  }
  return [list $worst $margin]
}

# Clock to output, late (max) or early (min), from a rising edge at time 0 at the clock's driver input.
proc output_delay {port clock side} {
  set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
  if {$end eq "" || ![regexp " $clock \\^ " [[$end path] tag]]} {
    error "figures: no path from a rising $clock edge to $port"
  }
  return [$end data_arrival_time]
}

# Earliest and latest clock arrival at the block's registers and SRAM clock pins, from report_clock_latency.
proc clock_latency {clock args} {
  with_output_to_variable report [list report_clock_latency -clock $clock -digits 4 {*}$args]
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $report -> early late]} {
    error "figures: no rise latency for $clock in\n$report"
  }
  return [list [expr {$early * 1e-9}] [expr {$late * 1e-9}]]
}

proc report_figures {prefix {latency_args {}}} {
  foreach {port clock} $::sample_inputs {
    lassign [input_check $port $clock max] setup setup_arc
    lassign [input_check $port $clock min] hold hold_arc
    figure "$prefix $port setup" $setup
    figure "$prefix $port setup_arc" $setup_arc
    figure "$prefix $port hold" $hold
    figure "$prefix $port hold_arc" $hold_arc
  }
  foreach {port clock} $::sample_outputs {
    figure "$prefix $port clk_to_out_max" [output_delay $port $clock max]
    figure "$prefix $port clk_to_out_min" [output_delay $port $clock min]
  }
  foreach clock $::sample_clocks {
    lassign [clock_latency $clock {*}$latency_args] early late
    figure "$prefix $clock latency_min" $early
    figure "$prefix $clock latency_max" $late
  }
}
