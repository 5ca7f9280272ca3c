source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/3_2_stitch.odb
read_constraints

# COPY REGISTERS
# The copy registers end the rounding logic, about 7 ns deep at the slow corner, and their only loads are the
# residual banks' DIN pins in the south-east, a cycle of wire alone. Global placement drew them to the channel's east
# end, up to 1360 um from their rounding logic, and that wire missed setup by 0.66 ns (cts-4). Each one stands beside
# the gate that drives its D pin. A placement buffer between them moves along: left at the register's old place, it
# kept a 171 fF wire on a weak rounding gate and -1.29 ns of setup on the extracted wires (signoff-6).
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_accumulator\.copy_data\\\[} [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set chain [list $inst]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] &&
         [[$driver getNet] getITermCount] == 2} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  foreach cell $chain {
    $cell setLocation {*}[[$driver getInst] getLocation]
  }
  incr moved
}
puts "copy registers: $moved moved beside their rounding logic"

# DETAILED PLACEMENT
join_channel
detailed_placement
optimize_mirroring
check_placement -verbose
set keep_out [nwell_keep_out]
set inside [llength [lmap inst [[ord::get_db_block] getInsts] {expr {[in_keep_out $inst $keep_out] && ![[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {$inside} {
  error "detailed placement: $inside cells in the NWell keep-out"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_3_detail.odb
write_def $build/3_3_detail.def

# TIMING
# Clocks are ideal until the tree is built; the SDC carries the derates and the uncertainty.
estimate_parasitics -placement
report_design_area
set report $build/3_3_detail_timing.txt
file delete $report

foreach clock {core_clk fe_clk hclk} {
  set paths [find_timing_paths -path_group $clock -corner slow -group_path_count 100000 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -corner slow]
  set slack [expr {[llength $worst] ? [format %.3f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
  puts "timing: $clock slow WNS $slack ns TNS [format %.3f [sta::time_sta_ui $total]] ns, [llength $paths] failing endpoints"
  report_checks -path_group $clock -corner slow -group_path_count 5 -format end >> $report
}

report_checks -path_group core_clk -corner slow -path_delay max -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# PICTURE
save_image -resolution 1.0 $build/3_3_detail.png
