# Procedures shared by the routed stages (detailed routing and the routed ECO).

# Antenna violations as the checker counts them: nets over the ratio, read from its own summary line.
proc antenna_nets {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $log -> nets]} {
    error "antennas: no net count in the checker's summary"
  }
  return $nets
}

# Plain fill; decap cells are left out, since the kit's decaps break its rules beside some cells. Fill comes after the
# grid was connected, so its supply pins join VDD and VSS here.
proc place_fill {} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  # Fill that lands in the NWell keep-out beside an SRAM is taken out again.
  set keep_out [nwell_keep_out]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]] && [in_keep_out $inst $keep_out]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed fill cells removed from the NWell keep-out"
  global_connect
  check_placement -verbose
}

# CHANGED NETS
# Each net's pins, with their cells' masters and places. A net whose list changes loses its wires and is routed
# again; the others keep theirs.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# ANTENNA DIODES
proc insert_diodes {report prefix} {
  set block [ord::get_db_block]
  set sink ""
  set pins [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> sink]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && $sink ne ""} {
      dict set pins $sink 1
    }
  }
  close $file
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach sink [dict keys $pins] {
    set slash [string last "/" $sink]
    set inst [$block findInst [string range $sink 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna diodes: no instance for $sink"
    }
    set iterm [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
    set diode [odb::dbInst_create $block $master ${prefix}_$diodes]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
  }
  if {$diodes == 0} {
    error "antenna diodes: no sink pin over the ratio in [file tail $report]"
  }
  puts "antenna diodes: $diodes sink pins from [file tail $report]"
}

proc join_channel_edge {region} {
  set block [ord::get_db_block]
  set group [$block findGroup accumulator_datapath]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach boundary [$region getBoundaries] {
      if {[$box xMax] > [$boundary xMin] && [$box xMin] < [$boundary xMax] && [$box yMax] > [$boundary yMin] &&
          [$box yMin] < [$boundary yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "accumulator channel: $joined cells on its edge joined"
}

# ROUTE WITH RETRIES
# A short between two signal nets can outlast every pass of the detailed router, at up to 12 minutes a pass, while a
# route without one ends by its 11th pass. These routes therefore stop after 15 passes, and nets still named in the router's report lose their wires and get new global
# routes, and the router runs again, twice at most.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $file
  return $nets
}
proc route_with_retries {route_arguments} {
  set passes [expr {[lsearch $route_arguments -droute_end_iter] + 1}]
  set route_arguments [lreplace $route_arguments $passes $passes 15]
  route_connected $route_arguments
  set report [lindex $route_arguments [expr {[lsearch $route_arguments -output_drc] + 1}]]
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set nets [violation_nets $report]
    if {![llength $nets]} {
      return
    }
    puts "route: [llength $nets] nets in violations lose their wires, attempt $attempt: [lmap net $nets {$net getName}]"
    if {$attempt == 2} {
      drop_rules $nets
    }
    reroute_nets $nets
    route_connected $route_arguments
  }
  puts "route: [llength [violation_nets $report]] nets still in violations"
}

# OPEN PINS
# An ECO route can stop with open pins on clock trunk nets that the round did not change (DRT-0206). The router
# writes its wires to the database before it stops, so the nets under a non-default rule then lose their wires and
# get new global routes, and the router runs once more. A second stop, like a second retry of the violations, takes
# the nets off their rule, because a trunk net can keep a short under it through further routes.
proc drop_rules {nets} {
  set dropped {}
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend dropped [$net getName]
    }
  }
  if {[llength $dropped]} {
    puts "route: [llength $dropped] nets taken off their non-default rule: $dropped"
  }
}

proc reroute_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

proc route_connected {route_arguments} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  for {set attempt 0} {$attempt <= 2} {incr attempt} {
    if {![catch {detailed_route {*}$route_arguments} message]} {
      return
    }
    if {$attempt == 2 || (![string match "*DRT-0206*" $message] && ![string match "*checkConnectivity*" $message])} {
      error $message
    }
    puts "route: open pins after the route ($message); [llength $nets] nets under a non-default rule lose their\
      wires: [lmap net $nets {$net getName}]"
    if {$attempt == 1} {
      drop_rules $nets
    }
    reroute_nets $nets
  }
}

# Nets that the routed wires put over the antenna ratio get diodes, in room freed by taking the fill out, and are
# routed again, for the given number of rounds at most; each round is a full pass of the detailed router (about
# 15 minutes here). The count at the end goes to the stage's log and report.
proc repair_routed_antennas {stage route_arguments rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [antenna_nets $::build/${stage}_antennas_$round.rpt]
    puts "antennas: $nets nets over the ratio after routing round $round"
    if {$nets == 0} {
      break
    }
    remove_fillers
    # Each sink pin over the ratio gets a diode at its cell, placed here rather than by the router's antenna repair:
    # a diode on a channel net must stand in the channel, which admits only its group, and the repair's own
    # legalizer cannot reach past the banks on either side (DPL-0036). Diodes that land in the
    # channel or on its edge join its group, so that the legalizer may keep them there. Every net whose pins the
    # diodes or the legalizer moved loses its wires and gets new global routes, since the detailed router cannot
    # reach a moved pin from the old guides (DRT-0206).
    global_route -start_incremental
    set before [net_pins]
    insert_diodes $::build/${stage}_antennas_$round.rpt diode_${stage}_$round
    join_channel_edge [[ord::get_db_block] findRegion accumulator_channel]
    join_channel
    detailed_placement
    puts "antennas: [unroute_changed_nets $before] nets changed by the diodes"
    global_route -end_incremental
    place_fill
    route_with_retries $route_arguments
  }
  set nets [antenna_nets $::build/${stage}_antennas.rpt]
  puts "antennas: $nets nets over the ratio at the end of the stage"
  return $nets
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts "$label: $corner setup [format %.3f $setup] hold [format %.3f $hold] ns"
  }
}
