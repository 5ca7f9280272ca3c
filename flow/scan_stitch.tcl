source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/3_1_global.odb
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through the flops in bands of the given height, alternating the direction along x.
proc serpentine {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row $x $inst]
  }
  set keyed [lsort -integer -index 0 -increasing $keyed]
  if {!$upward} {
    set keyed [lsort -integer -index 0 -decreasing $keyed]
  }
  set ordered {}
  set rows [dict create]
  foreach item $keyed {
    dict lappend rows [lindex $item 0] $item
  }
  set forward 1
  foreach row [dict keys $rows] {
    set items [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend ordered [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# One chain of a set of flops: up the west half and down the east half, so that it starts and ends near the south edge.
proc u_chain {flops band} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# COPY REGISTERS
# The copy registers end the rounding logic, about 7 ns deep at the slow corner, and their only loads are the
# residual banks' DIN pins in the south-east, a cycle of wire alone. Global placement draws them towards the channel's
# east end, over 1 mm from their rounding logic, which misses setup. Each one therefore stands beside the gate that
# drives its D pin, and a placement buffer between them moves along, so that no long wire stays on a weak rounding
# gate. They move before the chains are stitched, because the stitch orders flops by place and long scan hops on
# these registers would load the worst setup paths.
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

# SCAN FLOPS BY DOMAIN
# The chains follow the functional clocks. Every scan flop must belong to exactly one of them.
set domain_of [dict create]
foreach clock {core_clk fe_clk hclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain_of [$inst getName]]} {
      error "scan: [$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $clock"
    }
    dict set domain_of [$inst getName] $clock
  }
}
set scan_flops [lmap inst [$block getInsts] {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $scan_flops] != [dict size $domain_of]} {
  error "scan: [llength $scan_flops] scan flops, [dict size $domain_of] of them in a clock domain"
}

# CHAIN PLAN
# Chains 0 to 5 take the core domain in strips of equal count from west to east, 6 the front end and 7 the bus.
set band [expr {30 * $micron}]
set core_flops {}
set fe_flops {}
set hclk_flops {}
foreach inst $scan_flops {
  switch [dict get $domain_of [$inst getName]] {
    core_clk {lappend core_flops $inst}
    fe_clk {lappend fe_flops $inst}
    hclk {lappend hclk_flops $inst}
  }
}
set core_by_x [lmap item [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]] {
  lindex $item 1
}]
set strips 6
set chains {}
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * [llength $core_by_x] / $strips}]
  set last [expr {($strip + 1) * [llength $core_by_x] / $strips - 1}]
  lappend chains [list core_clk [u_chain [lrange $core_by_x $first $last] $band]]
}
lappend chains [list fe_clk [u_chain $fe_flops $band]]
lappend chains [list hclk [u_chain $hclk_flops $band]]

# A chain must not end on a synchroniser stage, whose output would then also reach scan_out. The last plain flop of
# the chain is moved to its end.
proc synchroniser_stage {inst} {
  return [regexp {(^|[./])(u_[a-z_]*sync[a-z_]*|g_[a-z_]*sync[a-z_]*)[^./]*[./]stage} [$inst getName]]
}
set ended {}
foreach chain $chains {
  lassign $chain clock flops
  set position [expr {[llength $flops] - 1}]
  while {$position >= 0 && [synchroniser_stage [lindex $flops $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan: the $clock chain holds only synchroniser stages"
  }
  set tail [lindex $flops $position]
  set flops [concat [lreplace $flops $position $position] [list $tail]]
  lappend ended [list $clock $flops]
}
set chains $ended

# SCAN ENABLE
# The scan enable already reaches the clock gates through its port buffer. Every scan flop joins that net, and its
# tree is built after the stitch.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enable_loads [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $enable_loads] == 1} {
  set enable_net [[[lindex $enable_loads 0] getInst] findITerm X]
  set enable_net [$enable_net getNet]
}

# STITCHING
set chain_index 0
set json_chains {}
foreach chain $chains {
  lassign $chain clock flops

  # Input buffer beside the scan_in pin.
  set in_port [$block findBTerm "scan_in\[$chain_index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain_index"]
    $in_port connect $in_net
  }
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain_index"]
  $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
  [$buffer findITerm X] connect $previous

  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "scan: [$inst getName] has no output net"
    }
  }

  # The tie cell that drove scan_out before stitching gives way to an output buffer beside the pin.
  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain_index\] is driven by [[$tie getMaster] getName], not a tie cell"
    }
    if {![$iterm isOutputSignal]} {
      error "scan: scan_out\[$chain_index\] also loads [$tie getName]"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net

  set names [lmap inst $flops {format {"%s"} [string map {\\ \\\\} [$inst getName]]}]
  lappend json_chains [format {{"chain": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "flops": [%s]}} \
    $chain_index $clock $chain_index $chain_index [join $names ", "]]
  puts "scan: chain $chain_index on $clock, [llength $flops] flops"
  incr chain_index
}

# SCAN ENABLE TREE
# Design repair makes the scan enable a long row of sg13g2_buf_1 that reaches some clock gates many nanoseconds after
# the pin, while in shift every crossing of scan_en between clock domains must arrive within the 8.68 ns
# bound. Its pins are grouped by place, eight at most to a buffer, level by level up to the port buffer. The fe_clk
# and hclk pins get a tree of their own, since scan_en launched at the core clock's later mean arrival reaches them
# within that bound only by a short path.
proc location_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set first [expr {(($groups + 1) / 2) * $size}]
  return [concat [location_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [location_groups [lrange $sorted $first end] $size]]
}

# A net takes a name of its own, apart from its buffer's: a SPEF reader takes NAME:NODE for a pin of an instance
# NAME where one exists, so a net named like an instance loses its parasitics (STA-1652).
proc enable_tree {items name top masters} {
  set level 0
  while {[llength $items] > $top} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [location_groups $items 8] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $::block $master ${name}_${level}_$index]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $::block ${name}_${level}_${index}_net]
      [$buffer findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "scan enable: $name level $level, $index [$master getName]"
    set items $next
    incr level
  }
  return [lmap item $items {lindex $item 2}]
}

# A clock gate's domain is that of the clock port behind it, through any gate ahead of it.
proc gate_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
      return core_clk
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [expr {$net eq "NULL" ? "core_clk" : [[lindex [$net getBTerms] 0] getName]}]
}

# The placement stage's repair has already buffered the net to the clock gates. Those buffers give way to the tree.
set old_buffers {}
set sinks {}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}

set core_pins {}
set edge_pins {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $domain_of $name]} {
    set clock [dict get $domain_of $name]
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set clock [gate_clock $inst]
  } else {
    error "scan enable: $name ([[$inst getMaster] getName]) is neither a scan flop nor a clock gate"
  }
  lassign [location $inst] x y
  if {$clock eq "core_clk"} {
    lappend core_pins [list $x $y $iterm]
  } else {
    lappend edge_pins [list $x $y $iterm]
  }
}
puts "scan enable: [llength $core_pins] core_clk pins, [llength $edge_pins] fe_clk and hclk pins"
foreach top [enable_tree $core_pins scan_enable_core 4 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}] {
  $top connect $enable_net
}

# The edge tree's budget is about 1.5 ns from the port, with little to spare at the report FIFO, so its buffers are one size up and its top hangs from a root of its own beside the port buffer, off the core tree's
# long net.
set edge_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_enable_edge_root]
set enable_driver [$enable_net getFirstOutput]
if {$enable_driver eq "NULL"} {
  error "scan enable: no port buffer drives scan_en"
}
$edge_root setLocation {*}[[$enable_driver getInst] getLocation]
$edge_root setPlacementStatus PLACED
set edge_net [odb::dbNet_create $block scan_enable_edge_root_net]
[$edge_root findITerm A] connect $enable_net
[$edge_root findITerm X] connect $edge_net
foreach top [enable_tree $edge_pins scan_enable_edge 4 {sg13g2_buf_8 sg13g2_buf_16}] {
  $top connect $edge_net
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan enable: [llength $old_buffers] buffers of the placement repair taken out"
set enable_driver [$enable_net getFirstOutput]
if {$enable_driver ne "NULL"} {
  [$enable_driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
}

set file [open $build/scan_chains.json w]
puts $file "{\"chains\": \[\n[join $json_chains ",\n"]\n\]}"
close $file

# DESIGN REPAIR
# The scan enable and the chain nets are new; the test controls stay free, as in the placement stage.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
global_connect
report_design_area

write_db $build/3_2_stitch.odb
write_verilog $build/3_2_stitch.v
