source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/3_3_detail.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# MACRO CLOCK PINS
# The SRAM clock pins leave the tree builder's sinks. They are hung on an early branch once the register trees exist,
# so that each macro leads its registers (the macro clock lead of the specification's SRAM timing).
set memories [find_memories]
set macro_clock_net [dict create]
foreach inst [memory_instances $memories] {
  set iterm [$inst findITerm A_CLK]
  dict set macro_clock_net [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# CLOCK TREES
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -repair_clock_nets -apply_ndr none
report_cts

# CLOCK INPUT BUFFERS
# The tree builder puts each root buffer at the centre of its sinks and leaves the wire from the pin unbuffered. A buffer
# beside each clock pin drives that wire, and long clock wires then get repeaters.
set clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach clock {core_clk fe_clk hclk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $clock_buffer_master "clock_input_buffer_$clock"]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 20 * $micron)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 20 * $micron)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${clock}_buffered"]
  $buffered setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400

# LEAVES ACROSS A MACRO
# A leaf buffer must stand on the same side of every SRAM as its flops: across a bank, its wire detours round the
# macro, and 26 clock pins of eco-4 came out over the slew limit that way. A leaf whose net crosses a macro moves to
# the centre of its flops.
proc crosses_macro {net macros} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] ||
        [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]])} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    foreach box $macros {
      lassign $box x1 y1 x2 y2
      if {min($x, $driver_x) < $x2 && max($x, $driver_x) > $x1 && min($y, $driver_y) < $y2 && max($y, $driver_y) > $y1} {
        return 1
      }
    }
  }
  return 0
}
set macros {}
foreach memory [memory_instances [find_memories]] {
  set box [$memory getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set moved 0
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![crosses_macro $net $macros]} {
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && $sinks} {
    $buffer setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr moved
  }
  if {[crosses_macro $net $macros]} {
    puts "clock leaves: [$net getName] still crosses a macro"
    incr crossing
  }
}
puts "clock leaves: $moved buffers moved to their sinks, $crossing nets still cross a macro"

# LEGALIZATION
estimate_parasitics -placement
join_channel
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
