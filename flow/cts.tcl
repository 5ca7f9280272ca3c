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

# REGISTERS ON BRANCH NETS ACROSS A MACRO
# A register can hang on a branch net that runs round a bank to the leaf buffers beyond it, and its clock pin then
# ends a detour (copy_round_shift[14] of rec-3). The ECO buffered such pins to clear the clock slew limit, and the new
# route that this forced on the branch net made a leaf behind it 0.33 ns later (bist_read_data[96] launched at 3.18 ns
# in signoff-8, against 2.85 ns on the routed wires before the ECO). Such registers get a leaf buffer of their own at
# their centre, so that the ECO has no branch net to change.
proc across_macro {iterm driver_x driver_y macros} {
  lassign [$iterm getAvgXY] - x y
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    if {min($x, $driver_x) < $x2 && max($x, $driver_x) > $x1 && min($y, $driver_y) < $y2 && max($y, $driver_y) > $y1} {
      return 1
    }
  }
  return 0
}
set branch_registers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set buffers 0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
    } elseif {[is_register $inst] && [across_macro $iterm $driver_x $driver_y $macros]} {
      lappend far $iterm
    }
  }
  if {$buffers && [llength $far]} {
    lappend branch_registers [list $net $far]
  }
}
foreach item $branch_registers {
  lassign $item net far
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {double($sum_x) / [llength $far] / $micron}] [expr {double($sum_y) / [llength $far] / $micron}]]
  set loads [lmap pin [get_pins -of_objects [get_nets [$net getName]]] {
    expr {[sta::sta_to_db_pin $pin] in $far ? $pin : [continue]}
  }]
  set arguments [list -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location -buffer_name clock_branch_leaf_ \
    -net_name clock_branch_leaf_net_]
  if {[llength $loads] > 1} {
    lappend arguments -net [get_nets [$net getName]]
  }
  insert_buffer {*}$arguments
  set leaf_net [[lindex $far 0] getNet]
  if {$leaf_net eq $net} {
    error "clock leaves: no buffer inserted on [$net getName]"
  }
  $leaf_net setSigType CLOCK
}
puts "clock leaves: [llength $branch_registers] branch nets gave their registers across a macro a leaf buffer"

# LEGALIZATION
estimate_parasitics -placement
join_channel
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
