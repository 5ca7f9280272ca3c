# FLATTEN
# The four prefix adders are synthesized as modules of their own (SYNTH_KEEP_MODULES in flow/config.mk), so that ABC
# maps each adder alone and keeps its prefix tree. This step makes the netlist one level again: the adders' cells take
# their instance's name as a prefix, as every other cell of the design does, and the synthesis statistics are written
# again for the one-level netlist. Run by yosys -c from flow/flow.mk with FLATTEN_IN, FLATTEN_OUT and FLATTEN_STAT in
# the environment.
source $::env(SFN_BUILD)/memory.tcl
set libraries [concat [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] $memory_slow_lib]
foreach lib $libraries {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(FLATTEN_IN)
yosys hierarchy -check -top sfn_echo
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys hierarchy -top sfn_echo
# The attributes that reading the netlist adds (its own line numbers, and that no cell is a derived module) are
# dropped, so that the netlist carries those of the synthesis alone.
yosys setattr -unset module_not_derived c:*
yosys setattr -unset src a:src=$::env(FLATTEN_IN):*
yosys write_verilog -nohex -nodec $::env(FLATTEN_OUT)
yosys tee -q -o $::env(FLATTEN_STAT) stat {*}[concat {*}[lmap lib $libraries {list -liberty $lib}]]
