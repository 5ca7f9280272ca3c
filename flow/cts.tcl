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

# GATE CLONES
# A gate whose registers spread over more than 100 um gets a clone for each part of them, found by halving the
# group along its longer side. A part stops splitting once it is within 100 um or holds at most 16 registers, but
# never while it spans more than 250 um or reaches across an SRAM, since a leaf wire round a bank row adds
# nanoseconds. Each clone shares the gate's clock, enable and test enable and stands at the centre of its part, so that every
# gated subtree stays local and shallow.
set clone_macros {}
foreach memory [memory_instances $memories] {
  set box [$memory getBBox]
  lappend clone_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc reaches_across_macro {x1 y1 x2 y2 macros} {
  foreach box $macros {
    lassign $box macro_x1 macro_y1 macro_x2 macro_y2
    if {$x1 < $macro_x2 && $x2 > $macro_x1 && $y1 < $macro_y2 && $y2 > $macro_y1} {
      return 1
    }
  }
  return 0
}
proc split_sinks {sinks span longest macros} {
  set xs [lmap it $sinks {lindex [$it getAvgXY] 1}]
  set ys [lmap it $sinks {lindex [$it getAvgXY] 2}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y2 [tcl::mathfunc::max {*}$ys]
  set size [expr {max($x2 - $x1, $y2 - $y1)}]
  set local [expr {[llength $sinks] <= 16 || $size <= $span}]
  if {[llength $sinks] == 1 || ($local && $size <= $longest && ![reaches_across_macro $x1 $y1 $x2 $y2 $macros])} {
    return [list $sinks]
  }
  set index [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap it $sinks {list $it [lindex [$it getAvgXY] $index]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [split_sinks $first $span $longest $macros] [split_sinks $second $span $longest $macros]]
}
set clone_span [expr {100 * $micron}]
set clone_longest [expr {250 * $micron}]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set cloned 0
set clones 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [lmap it [$gated_net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
  set parts [split_sinks $sinks $clone_span $clone_longest $clone_macros]
  if {[llength $parts] < 2} {
    continue
  }
  incr cloned
  set number 0
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach it $part {
      lassign [$it getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    if {$number == 0} {
      $inst setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$inst getName]_clone_$number"]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$number"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach it $part {
        $it disconnect
        $it connect $clone_net
      }
      incr clones
    }
    incr number
  }
}
puts "gate clones: $clones clones of $cloned gates, parts within [expr {$clone_span / $micron}] um"

# CLOCK TREES
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks at most. Leaves are sg13g2_buf_8: with
# sg13g2_buf_16 leaves of about six sinks each, release 1.0's leaves drew 61% of the clock power (power-1).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 \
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
# Repeaters go in every 1000 um. Closer repeaters make the bank control gates' wide subtrees the latest of the tree.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 1000

# CLOCK FANOUT
# For a small tree such as fe_clk's the builder can join the root straight to more leaf buffers than Liberty's fanout
# limit of 8. The loads of such a buffer are sorted along the longer side of their spread and split into parts of at
# most 8, each under a new buffer at its centre.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set parts [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $sorted] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set part [lrange $sorted $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $part] / $micron}] \
      [expr {double($sum_y) / [llength $part] / $micron}]]
    set part_pins [lmap iterm $part {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $part_pins \
      -location $location -buffer_name clock_split_ -net_name clock_split_net_
    [[lindex $part 0] getNet] setSigType CLOCK
    incr split
  }
  puts "clock fanout: [$net getName] had [llength $loads] loads, now $parts parts"
}
puts "clock fanout: $split buffers"

# TRUNK RULE
# The trunk of the core_clk register tree, from the input buffer down to the fourth level of branch buffers, runs at
# twice the width and spacing on Metal2 to Metal5 and at twice the spacing on TopMetal1, so that its long wires
# carry less resistance per micrometre and less coupling.
create_ndr -name clock_trunk \
  -width {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 1.64} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28}
set trunk_levels 4
set level_nets [list [[[$block findInst clock_input_buffer_core_clk] findITerm X] getNet]]
set trunk {}
for {set level 0} {$level <= $trunk_levels && [llength $level_nets]} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    lappend trunk $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend next_nets $output
        }
      }
    }
  }
  set level_nets $next_nets
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets with the clock_trunk rule"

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
# ends a detour. A buffer that the ECO adds there for the clock slew limit reroutes the branch and delays the leaves
# behind it by about 0.3 ns. Such registers get a leaf buffer of their own at their centre, so that the ECO has no
# branch net to change.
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

# SKEW TRIM
# The tree builder balances the gated subtrees against the free registers only coarsely, and a few groups come out
# well ahead of the rest (up to 0.3 ns ahead of the mean). Every subtree
# whose registers all arrive more than 0.35 ns ahead of the late end of the tree, and whose latest register can take
# one more stage, gets a buffer in front of it, one stage a round. The late end is the 99.9th percentile, so that a
# handful of late registers does not set it.
proc subtree_span {net arrivals} {
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $arrivals [$inst getName]]} {
      set time [dict get $arrivals [$inst getName]]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    } elseif {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
      set output [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lassign [subtree_span $output $arrivals] sub_low sub_high
        set low [expr {min($low, $sub_low)}]
        set high [expr {max($high, $sub_high)}]
      }
    }
  }
  return [list $low $high]
}
proc trim_subtree {net arrivals floor ceiling} {
  set pads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $arrivals [$inst getName]]} {
      set time [dict get $arrivals [$inst getName]]
      if {$time < $floor} {
        lappend pads $iterm
      }
      continue
    }
    if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
      continue
    }
    set output [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [subtree_span $output $arrivals] low high
    if {$low >= $floor} {
      continue
    }
    if {$high < $ceiling} {
      lappend pads $iterm
    } else {
      trim_subtree $output $arrivals $floor $ceiling
    }
  }
  if {[llength $pads]} {
    lappend ::trim_pads [list $net $pads]
  }
}
set trim_stage 0.10
set padded 0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set times {}
  foreach pin [all_registers -clock_pins] {
    set seen [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $seen core_clk slow]} {
      continue
    }
    set time [expr {1e9 * [dict get $seen core_clk slow]}]
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $time
    lappend times $time
  }
  set times [lsort -real $times]
  set late [lindex $times [expr {int(0.999 * ([llength $times] - 1))}]]
  set floor [expr {$late - 0.35}]
  set ::trim_pads {}
  trim_subtree [[[$block findInst clock_input_buffer_core_clk] findITerm X] getNet] $arrivals $floor \
    [expr {$late - $trim_stage}]
  puts "skew trim: round $round, late end [format %.3f $late] ns, [llength $::trim_pads] pads ahead of [format %.3f $floor] ns"
  if {![llength $::trim_pads]} {
    break
  }
  foreach item $::trim_pads {
    lassign $item net iterms
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $iterms] / $micron}] [expr {double($sum_y) / [llength $iterms] / $micron}]]
    set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set arguments [list -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location -buffer_name clock_trim_ \
      -net_name clock_trim_net_]
    if {[llength $loads] > 1} {
      lappend arguments -net [get_nets [$net getName]]
    }
    insert_buffer {*}$arguments
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr padded
  }
}
puts "skew trim: $padded buffers"

# LEGALIZATION
estimate_parasitics -placement
join_channel
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb
