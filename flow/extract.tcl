source $::env(SFN_ROOT)/flow/load.tcl

set round $::env(ECO_ROUND)
read_db $build/$::env(ECO_FROM).odb

# ROUTED PARASITICS
# Extraction puts the wires in its own order, and the detailed router then reads the off-grid pin accesses of about
# 2,400 nets as diagonals (DRT-1010) and the rest of the routing as shorts.
# It therefore runs in a session of its own, and the ECO reads its SPEF into a fresh copy of the routed database.
# Sign-off times the slow corner with maximum and the fast corner with minimum capacitance, the nominal extraction
# scaled by 1.12 and 0.88 in its SPEF's capacitance unit ('signoff help timing', corners). The copies for
# the two corners take the same units, so that the repair sees the wires as sign-off will.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${round}_extract.spef

foreach {corner unit} {slow 1.12 fast 0.88} {
  set nominal [open $build/${round}_extract.spef]
  set scaled [open $build/${round}_extract_$corner.spef w]
  set units 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $unit PF"
      incr units
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {$units != 1} {
    error "extract: expected one '*C_UNIT 1 PF' line in the extracted SPEF, found $units"
  }
}
