SFN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
SFN_BUILD = $(SFN_ROOT)/build/sfn_echo
SFN_RTL = $(sort $(wildcard $(SFN_ROOT)/rtl/*.sv))

include $(SFN_BUILD)/memory.mk

# DESIGN
export DESIGN_NAME = sfn_echo
export DESIGN_NICKNAME = sfn_echo
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(SFN_RTL)
export SDC_FILE = $(SFN_ROOT)/constraints/func.sdc
# The RTL carries concurrent assertions, which only the slang front end reads (and drops).
export SYNTH_HDL_FRONTEND = slang

# MEMORIES
export ADDITIONAL_LEFS = $(MEMORY_LEF)
export ADDITIONAL_GDS = $(MEMORY_GDS)
export ADDITIONAL_SLOW_LIBS = $(MEMORY_SLOW_LIB)
export ADDITIONAL_TYP_LIBS = $(MEMORY_TYP_LIB)
export ADDITIONAL_FAST_LIBS = $(MEMORY_FAST_LIB)

# CORNERS
export CORNERS = slow fast
# Map at the slow corner, where the core clock binds.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The area script maps for delay here. On this RTL it gave 5% less cell area and 0.04 ns more slack at placement than
# the speed script, in half the synthesis time.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_HIERARCHICAL = 0
# The four prefix adders are mapped as modules of their own and the netlist is then flattened (flow/flatten.tcl),
# because a flat mapping lets ABC turn the adders' trees into ripple carries. Mapped alone, each adder keeps a tree of
# about 11 gates.
export SYNTH_KEEP_MODULES = prefix_adder$$sfn_echo.u_accumulator.u_adder_i prefix_adder$$sfn_echo.u_accumulator.u_adder_q \
  prefix_adder$$sfn_echo.u_accumulator.u_derotator.u_in_phase.u_adder \
  prefix_adder$$sfn_echo.u_accumulator.u_derotator.u_quadrature.u_adder
# The generic ABC pass inside synth is skipped, since the Liberty mapping redoes its work. On wide multipliers it took
# most of the synthesis time.
export SYNTH_ARGS = -noabc
