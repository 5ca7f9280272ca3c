source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/4_2_macro_clock.odb
set ::clock_tree_built 1
read_constraints
# The test controls stay free, so that shift paths get hold repair in the functional clocks.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Repair works on wires scaled toward their extraction, so that the slack it leaves holds once routed.
scale_wire_rc 1.2
estimate_parasitics -placement

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts "$label: $corner setup [format %.3f $setup] hold [format %.3f $hold] ns"
  }
}
report_slack "before repair"

# DESIGN RULES
repair_design

# RESET TREES
# Design repair builds the reset fanout from weak buffers, whose long wires cost over 4 ns of recovery slack once
# routed. Every buffer between a reset pin and its tree's root is made an sg13g2_buf_8.
set reset_buffers [dict create]
foreach pin [get_pins -hierarchical */RESET_B] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $reset_buffers [$inst getName]]} {
      break
    }
    dict set reset_buffers [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
  }
}
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
dict for {name inst} $reset_buffers {
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    $inst swapMaster $strong
    incr upsized
  }
}
puts "reset trees: $upsized of [dict size $reset_buffers] buffers made sg13g2_buf_8"
estimate_parasitics -placement

# SETUP AND HOLD
# Both corners are repaired in one pass. The margins leave room for routing and extraction: routed eco-4 lost up to
# 0.29 ns of setup against the repair's own estimate on the accumulator paths.
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold -hold_margin 0.03
report_slack "after repair"

# LEGALIZATION
# Legalizing the repair's buffers cost 0.52 ns of setup (cts-4), so the repair runs again on the legal placement.
proc legalize {} {
  join_channel
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
legalize
report_slack "legalized"

# REBUFFER CHAINS
# The setup repair strings rebuffer cells in rows of up to 30 sg13g2_buf_1 on paths that then bind (the derotator's
# last stage in cts-5). Taking out the cells that sit in such a row, 91 of 169, and repairing again read -0.179 ns
# where cts-5 read -0.340 (cts-7, before legalization); taking out all of them lost 0.87 ns (cts-6).
proc is_rebuffer {inst} {
  return [string match rebuffer* [$inst getName]]
}
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_rebuffer $inst]} {
    continue
  }
  set before [[[$inst findITerm A] getNet] getFirstOutput]
  set in_row [expr {$before ne "NULL" && [is_rebuffer [$before getInst]]}]
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [is_rebuffer [$load getInst]]} {
      set in_row 1
    }
  }
  if {$in_row} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer chains: [llength $chained] cells taken out"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0.10 -repair_tns 100
repair_timing -hold -hold_margin 0.03
legalize
report_slack "repaired again"
report_design_area

write_db $build/4_3_repair.odb
