source $::env(SFN_ROOT)/flow/load.tcl

set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_constraints
unset_case_analysis [get_ports {test_mode scan_en}]

# PARASITICS
# The stage's own estimate: placement up to the clock tree, the stage's global routes after it.
if {[file exists $build/5_1_route.guide] && [string match 5_* $stage]} {
  read_guides $build/5_1_route.guide
  estimate_parasitics -global_routing
  set estimate "global routes"
} else {
  estimate_parasitics -placement
  set estimate "placement"
}

# ACCUMULATOR LEGS
# The read registers take the banks' DOUT, the write and copy registers end the adder and the rounding, and the copy
# registers feed the residual banks' DIN.
proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [is_register $inst]} {
      lappend found [get_cells [$inst getName]]
    }
  }
  if {[llength $found] == 0} {
    error "datapath report: no register matches $pattern"
  }
  return $found
}
set read [registers {^u_accumulator\.bist_read_data\\\[}]
set write [registers {^u_accumulator\.write_data\\\[}]
set copy [registers {^u_accumulator\.copy_data\\\[}]
set residual_din [get_pins -hierarchical u_extractor.g_bank*.u_bank.u_macro/A_DIN*]

# Half-perimeter of each net on the path, summed.
proc path_wire {path} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0.0
  set seen {}
  foreach pin [$path pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    set box [$net getTermBBox]
    set length [expr {$length + double([$box dx] + [$box dy]) / $micron}]
  }
  return $length
}

foreach {leg from to} [list "read to add to write" $read $write "read to copy" $read $copy \
    "copy to residual banks" $copy $residual_din] {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -corner slow]
  if {[llength $ends] == 0} {
    error "datapath report: no path for $leg"
  }
  set worst [lindex $ends 0]
  set path [$worst path]
  set lengths [lmap end $ends {path_wire [$end path]}]
  puts [format "datapath: %s, %s estimate, %d endpoints, worst slack %.3f ns at %s, its wire %.0f um, longest wire %.0f um" \
    $leg $estimate [llength $ends] [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] [path_wire $path] \
    [tcl::mathfunc::max {*}$lengths]]
}
