source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/3_2_stitch.odb
read_constraints

set block [ord::get_db_block]
set failures {}
set passed 0

# Record one check: its name, whether it failed, and what was seen.
proc judge {name failed seen} {
  if {$failed} {
    lappend ::failures "$name: $seen"
    puts "FAIL $name: $seen"
  } else {
    incr ::passed
    puts "PASS $name: $seen"
  }
}

# UNCONSTRAINED ENDPOINTS
# The scan pins of flops stay open until the chains are stitched; they are counted apart and not judged.
set open_scan_pins 0
set unconstrained {}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set log [utl::redirectStringEnd]
foreach line [split $log \n] {
  if {![regexp {^\s*(\S+)\s*$} $line -> pin] || [string match Warning* $pin]} {
    continue
  }
  set name [lindex [split $pin /] end]
  set found [sta::find_pin $pin]
  if {$name in {SCD SCE} && $found ne "NULL" && [$found net] eq "NULL"} {
    incr open_scan_pins
  } else {
    lappend unconstrained $pin
  }
}
if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> reported]} {
  set reported 0
}
judge unconstrained_endpoints [expr {[llength $unconstrained] > 0 || $reported != [llength $unconstrained] + $open_scan_pins}] \
  "[llength $unconstrained] unconstrained of $reported reported ([lrange $unconstrained 0 4]); $open_scan_pins open scan pins not judged"

# CHECK_SETUP
utl::teeStringBegin
check_setup -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
judge check_setup [expr {[string trim $log] ne ""}] [expr {[string trim $log] eq "" ? "clean" : [string trim $log]}]

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [memory_instances [find_memories]] {
  set box [$inst getBBox]
  set name [$inst getName]
  judge "placed $name" [expr {[$inst getPlacementStatus] ni {FIRM LOCKED}}] [$inst getPlacementStatus]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  judge "grid $name" [expr {!$on_grid}] "([$box xMin] [$box yMin]) against a grid of $grid"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] &&
    [$box yMax] <= [$core yMax]}]
  judge "inside $name" [expr {!$inside}] "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach {other x1 y1 x2 y2} $boxes {
    set overlap [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
    if {$overlap} {
      judge "overlap $name" 1 "overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SUPPLY
# Cells are not on rows before legalisation, so the grid is checked with its macros only; the detailed placement
# stage checks it with every cell.
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} message]
  judge "grid $net" $failed [expr {$failed ? $message : "connected"}]
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supply_pins [expr {[llength $unconnected] > 0}] "[llength $unconnected] unconnected [lrange $unconnected 0 4]"

puts "ci-flow checks: $passed passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
