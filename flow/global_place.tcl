source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/2_4_grid.odb
read_constraints

# ACCUMULATOR FENCE
set block [ord::get_db_block]
set group [$block findGroup accumulator_datapath]
set datapath [accumulator_datapath]
foreach inst $datapath {
  $group addInst $inst
}
puts "accumulator channel: [llength $datapath] cells, [format %.0f [cell_area $datapath]] um2 in the fence"

# The read registers are taken before placement, since its timing-driven passes may buffer a DOUT net.
set read_registers {}
foreach inst $datapath {
  if {![is_register $inst]} {
    continue
  }
  set d_driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$d_driver ne "NULL" && [[[$d_driver getInst] getMaster] isBlock]} {
    lappend read_registers $inst
  }
}
if {[llength $read_registers] != 256} {
  error "bist read-out: [llength $read_registers] read registers, expected 256"
}

# GLOBAL PLACEMENT
# A first pass without pins lets the pins then follow their cells, within their edges.
set density 0.60
global_placement -skip_io -density $density
source $::env(SFN_ROOT)/flow/pins.tcl
global_placement -timing_driven -routability_driven -density $density

# DATAPATH BUFFERS
# Buffers that the timing-driven passes keep join no group, so they land outside the accumulator fence, up to 460 um
# from their loads (place-5). Dropping them instead left the design 9 ns short before the tree (place-6). A cell
# outside the group whose every neighbour is in it moves to the centre of its pins and joins; chains of such cells
# join over several passes.
proc datapath_neighbours {inst group} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[$neighbour getGroup] ne $group} {
        return {}
      }
      lappend points [$other getAvgXY]
    }
    if {[llength [$net getBTerms]]} {
      return {}
    }
  }
  return $points
}
set pulled 0
for {set pass 0} {$pass < 10} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set points [datapath_neighbours $inst $group]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $group addInst $inst
    incr joined
  }
  incr pulled $joined
  if {$joined == 0} {
    break
  }
}
puts "accumulator channel: $pulled placement buffers moved into the fence"

# BIST READ-OUT
# Each accumulator read register feeds the datapath beside it and the BIST mux toward the south edge. A buffer beside
# the register takes the BIST loads, so that the register drives only its short wires into the bank mux and the
# rounding.
estimate_parasitics -placement
set micron [$block getDbUnitsPerMicron]
set bist_buffers 0
foreach inst $read_registers {
  set q_net [[$inst findITerm Q] getNet]
  set loads {}
  set load_iterms {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] ne $group} {
      lappend loads [get_pins [$iterm getName]]
      lappend load_iterms $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$q_net getName]] -load_pins $loads \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name bist_read_buffer_$bist_buffers -net_name bist_read_net_$bist_buffers
  set buffer [[[[lindex $load_iterms 0] getNet] getFirstOutput] getInst]
  if {$buffer eq $inst} {
    error "bist read-out: no buffer inserted after [$inst getName]"
  }
  $group addInst $buffer
  incr bist_buffers
}
set far_loads 0
foreach inst $read_registers {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] ne $group} {
      incr far_loads
    }
  }
}
puts "bist read-out: $bist_buffers of 256 read registers buffered"
if {$far_loads} {
  error "bist read-out: $far_loads loads outside the channel left on the read registers"
}

# BIST INPUTS
# The memory test inputs come from the south edge, and the accumulator banks' pins face the channel, so their wires
# reach the pins only round a bank: up to 2.2 mm, and about 1.0 ns of slew at the slow corner against the banks'
# 0.595 ns limit. Each of those pins gets a buffer beside it in the channel, and the long wire then ends on a buffer
# input, whose limit is 2.5 ns. Banks 0 and 2, and 1 and 3, face each other across the channel.
set accumulator_banks [dict get [find_memories] accumulator]
set channel [lindex [[$block findRegion accumulator_channel] getBoundaries] 0]
set bist_inputs 0
foreach {bank facing} {0 2 1 3 2 0 3 1} {
  set inst [dict get $accumulator_banks $bank]
  set toward [expr {[[[dict get $accumulator_banks $facing] getBBox] yMin] > [[$inst getBBox] yMin] ? 1 : -1}]
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {![string match A_BIST_* $name] || $name eq "A_BIST_CLK" || ![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    # The buffer stands inside the channel's fence, whose ends are set back from the banks' sides, since the
    # legalizer cannot place a fenced cell beyond them (DPL-0017).
    lassign [$pin getAvgXY] - x y
    set x [expr {min(max($x, [$channel xMin] + 2 * $micron), [$channel xMax] - 10 * $micron)}]
    set y [expr {min(max($y + 4 * $toward * $micron, [$channel yMin] + $micron), [$channel yMax] - 6 * $micron)}]
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    set net [get_nets [[$pin getNet] getName]]
    set load [lmap other [get_pins -of_objects $net] {expr {[sta::sta_to_db_pin $other] eq $pin ? $other : [continue]}}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load -location $location \
      -buffer_name bist_input_buffer_ -net_name bist_input_net_
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    if {![string match bist_input_buffer_* [$buffer getName]]} {
      error "bist inputs: no buffer inserted before $name of accumulator bank $bank"
    }
    $group addInst $buffer
    incr bist_inputs
  }
}
puts "bist inputs: $bist_inputs pins of the accumulator banks buffered in the channel"

# DESIGN REPAIR
# Synthesis leaves one tie cell for each constant, loaded with every tied SRAM mask pin: each load gets its own.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
# Repair skips nets under case analysis, so the test controls are freed here. The next stage reads the SDC again.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement
repair_design
global_connect
report_design_area

write_db $build/3_1_global.odb
