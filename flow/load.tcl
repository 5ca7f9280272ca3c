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

proc memory_instances {memories} {
  set instances {}
  dict for {role banks} $memories {
    lappend instances {*}[dict values $banks]
  }
  return $instances
}
