source $::env(SFN_ROOT)/flow/load.tcl

read_db $build/2_2_macros.odb
read_constraints

# SCAN FLOPS
# Flops become scan flops before the power grid exists, since scan_replace crashes on this kit once it does.
# The chains are stitched later, one clock domain each.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

write_db $build/2_3_scan.odb
