set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(SFN_BUILD)
source $build/memory.tcl

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $memory_slow_lib {
  read_liberty -corner slow $lib
}
foreach lib $memory_fast_lib {
  read_liberty -corner fast $lib
}

# A warning while the SDC is read, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list source $::env(SFN_ROOT)/constraints/func.sdc]} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading:\n[join $warnings \n]"
  }
  source $::platform/setRC.tcl
}

# The placement estimate of a wire, scaled toward its extraction: routed eco-4 read 1.12 to 1.23 times the estimate
# in the median of each net size, and up to 3.5 times on nets that detour round a bank (runs/routing.rst).
proc scale_wire_rc {scale} {
  set scene [sta::cmd_scene]
  set_wire_rc -signal -resistance [expr {$scale * [est::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {$scale * [est::wire_signal_capacitance $scene] * 1e6}]
}

# MACRO CLOCK LEAD
# Lead of each role's SRAM clock pins ahead of their read registers at the slow corner. The residual banks' lead of
# 0.80 ns came out at 0.411 to 0.413 ns at the fast corner (clock-5), over its band of 0.2 to 0.4 ns, so they are
# set to the low side of the slow band.
set macro_clock_lead {accumulator 0.80 residual 0.74 pilot 0.80}

# {role {bank instance}} for the ten SRAMs, found by master and instance name.
proc find_memories {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {(u_accumulator|u_extractor|u_pilot_store)[./]g_bank\\?\[(\d)\\?\]\.u_bank[./]u_macro$} $name -> owner bank]} {
      error "find_memories: $name ($master) is no planned SRAM"
    }
    set role [dict get {u_accumulator accumulator u_extractor residual u_pilot_store pilot} $owner]
    set expected [dict get {accumulator RM_IHPSG13_1P_512x64_c2_bm_bist residual RM_IHPSG13_1P_512x32_c2_bm_bist
      pilot RM_IHPSG13_1P_512x32_c2_bm_bist} $role]
    if {$master ne $expected} {
      error "find_memories: $name is $master, planned as $expected"
    }
    dict set found $role $bank $inst
  }
  foreach {role count} {accumulator 4 residual 4 pilot 2} {
    if {![dict exists $found $role] || [dict size [dict get $found $role]] != $count} {
      error "find_memories: expected $count $role banks"
    }
  }
  return $found
}

# MACRO READ REGISTERS
# A bank's read registers take their D from its DOUT pins, through a DOUT buffer at most. Their mean core_clk
# arrival at a corner, in ns, is what the bank's clock pin leads. Behind clock gates they need not sit at the mean of
# all registers (review finding G1).
proc read_register_arrival {macro corner} {
  sta::worst_slack_cmd max
  set times {}
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[is_register $inst] && [[$load getMTerm] getName] eq "D"} {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
        set seen [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend times [expr {1e9 * [dict get $seen core_clk $corner]}]
      }
    }
  }
  if {![llength $times]} {
    error "read_register_arrival: no read register behind [$macro getName]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc memory_instances {memories} {
  set instances {}
  dict for {role banks} $memories {
    lappend instances {*}[dict values $banks]
  }
  return $instances
}

# ACCUMULATOR DATAPATH
# The cells between the accumulator banks' read registers and the write and copy registers: the bank mux, the two
# adders and the rounding of the copy pass, found backwards from the D pins of write_data and copy_data. Registers
# at the start join when every load of theirs is on the datapath, and the read registers join because they take
# their D straight from a bank's DOUT pin.
proc is_register {inst} {
  return [regexp {^sg13g2_(s?dfr|sdfr)} [[$inst getMaster] getName]]
}

proc accumulator_datapath {} {
  set block [ord::get_db_block]
  set members [dict create]
  set starts [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_accumulator\.(write_data|copy_data)\\\[} [$inst getName]] && [is_register $inst]} {
      dict set members [$inst getName] $inst
      lappend queue [$inst findITerm D]
    }
  }
  if {[llength $queue] != 192} {
    error "accumulator_datapath: [llength $queue] write and copy register bits, expected 192"
  }

  while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lreplace $queue end end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $members $name] || [dict exists $starts $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set starts $name $inst
        continue
      }
      dict set members $name $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }

  # Start registers: read registers at the DOUT pins, and those whose loads all lie on the datapath.
  dict for {name inst} $starts {
    set d_net [[$inst findITerm D] getNet]
    set driver [expr {$d_net eq "NULL" ? "NULL" : [$d_net getFirstOutput]}]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      dict set members $name $inst
      continue
    }
    # The derotator's result registers end its last multiplier stage, 8.6 ns of logic at the slow corner, so they
    # stay beside the derotator and their wire into the channel falls in the adder's cycle (cts-3).
    set inside [expr {![string match u_accumulator.u_derotator.* $name]}]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
          set inside 0
        }
      }
    }
    if {$inside} {
      dict set members $name $inst
    }
  }
  return [dict values $members]
}

proc cell_area {instances} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}

# A cell that a stage put into the accumulator channel joins the channel's group before legalization, so that
# clock, repair and hold buffers of the datapath stay beside their loads. The channel admits only its group. Tie
# cells and DOUT buffers stand on the banks' pins at the channel's edges, so the test reaches 10 um into the banks.
proc join_channel {} {
  set block [ord::get_db_block]
  set region [$block findRegion accumulator_channel]
  if {$region eq "NULL"} {
    error "join_channel: no accumulator_channel region"
  }
  set group [$block findGroup accumulator_datapath]
  set boxes [$region getBoundaries]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary $boxes {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] - $reach &&
          $y < [$boundary yMax] + $reach} {
        # The legalizer cannot place a group cell that stands across the fence's edge where no row lies beyond it
        # (DPL-0017), so the cell moves inside first.
        set master [$inst getMaster]
        set inside_x [expr {min(max([$box xMin], [$boundary xMin]), [$boundary xMax] - [$master getWidth])}]
        set inside_y [expr {min(max([$box yMin], [$boundary yMin]), [$boundary yMax] - [$master getHeight])}]
        if {$inside_x != [$box xMin] || $inside_y != [$box yMin]} {
          $inst setLocation $inside_x $inside_y
          incr moved
        }
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "accumulator channel: $joined cells joined ($moved moved inside), [llength [$group getInsts]] in the group"
}

# NWELL KEEP-OUT
# Sign-off's layout check holds the SRAMs as black boxes whose NWell has no tap, so the kit's spacing of 1.8 um for
# NWell of different potential applies between a macro and the rows beside it (NW.b1 beside accumulator banks 1 and 3
# and below pilot bank 0, drc-2). Cells are kept at the distance that clears it at any potential: 2.10 um at the sides
# and, at the bottom and top, 2.415 or 2.19 um where the NWell side of a row faces the macro (0.43 or 0.205 um where
# its PWell side does). Returns {x1 y1 x2 y2} boxes in database units.
proc facing_row {block y below} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {($below && [$box yMax] <= $y && $y - [$box yMax] < [$box dy]) ||
        (!$below && [$box yMin] >= $y && [$box yMin] - $y < [$box dy])} {
      return $row
    }
  }
  return "NULL"
}

proc nwell_keep_out {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set zones {}
  foreach memory [memory_instances [find_memories]] {
    set box [$memory getBBox]
    set flipped [expr {[$memory getOrient] eq "MX"}]
    set side [expr {round(2.10 * $micron)}]
    lappend zones [list [expr {[$box xMin] - $side}] [$box yMin] [$box xMin] [$box yMax]]
    lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $side}] [$box yMax]]
    foreach {edge below} [list [$box yMin] 1 [$box yMax] 0] {
      set row [facing_row $block $edge $below]
      if {$row eq "NULL"} {
        continue
      }
      # R0 rows have their NWell at the top.
      set nwell_faces [expr {([$row getOrient] eq "R0") == $below}]
      set far_side [expr {$below != $flipped}]
      set clearance [dict get {11 2.415 10 2.19 01 0.43 00 0.205} "$nwell_faces$far_side"]
      set clearance [expr {round($clearance * $micron)}]
      if {$below} {
        lappend zones [list [$box xMin] [expr {$edge - $clearance}] [$box xMax] $edge]
      } else {
        lappend zones [list [$box xMin] $edge [$box xMax] [expr {$edge + $clearance}]]
      }
    }
  }
  return $zones
}

proc in_keep_out {inst zones} {
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}
