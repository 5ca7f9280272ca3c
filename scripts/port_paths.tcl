# Worst slacks and arrivals of the paths from given ports, on sign-off's final database and parasitics of one corner,
# with one mode's SDC. It gives the integration notes their figures for hresetn and scan_en (ports-1).
#
#   SIGNOFF_OUT=build/signoff/sfn_echo CORNER=fast_1p32V_m40C MODE=func PORTS=hresetn \
#     openroad -no_init -exit scripts/port_paths.tcl
#
# SIDES (default "max min") names the checks: a port whose hold check the SDC removes, such as an asynchronous reset,
# takes SIDES=max. A side with no path is an error.
#
# One corner a session, as sign-off times them.
foreach name {SIGNOFF_OUT CORNER MODE PORTS} {
  if {![info exists ::env($name)]} {
    error "port_paths: $name is not set"
  }
}
set out $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set session $out/timing/$mode/$corner/sta.tcl
set libs [exec sed -n {s/^set ::so::libs \[list \(.*\)\]$/\1/p} $session]
if {$libs eq ""} {
  error "port_paths: no Liberty list in $session"
}
foreach lib [string map {\" ""} $libs] {
  read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/../constraints/$mode.sdc
foreach port $::env(PORTS) {
  foreach side [expr {[info exists ::env(SIDES)] ? $::env(SIDES) : {max min}}] {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      error "port_paths: no $side path from $port in $mode at $corner"
    }
    set slacks [lmap path $paths {get_property $path slack}]
    set arrivals [lmap path $paths {get_property [lindex [get_property $path points] end] arrival}]
    set clocks [lsort -unique [lmap path $paths {
      # A path under a bound from an unclocked port has no capture clock.
      if {[catch {get_property [get_property $path endpoint_clock] name} clock]} {
        set clock none
      }
      set clock
    }]]
    puts [format "%s %s %s %s: %d path ends, worst slack %.3f ns, arrival %.3f to %.3f ns, clocks %s" $mode $corner \
      $port $side [llength $paths] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $clocks]
  }
}
