# PATHS
# The sources and the build folder are always this checkout's own. Sign-off runs make in copies of the project, and
# a make started from a recipe inherits the exported variables of the make above it, so these paths are never taken
# from the environment or the command line.
override SFN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
override SFN_BUILD := $(SFN_ROOT)/build/sfn_echo
override SFN_RTL := $(sort $(wildcard $(SFN_ROOT)/rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES := 6
# Detailed routing is the longest stage and runs alone, so it takes all but one core. The routed ECO leaves room for
# a sign-off deck beside it.
ROUTE_CORES := 14
ECO_CORES := 11

export SFN_ROOT SFN_BUILD FLOW_HOME PDK_ROOT NUM_CORES

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
ORFS_WORK := $(SFN_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/sfn_echo/base
SDC := $(SFN_ROOT)/constraints/func.sdc $(SFN_ROOT)/constraints/sfn_echo.sdc
STAGE_TIME = /usr/bin/time -f "$(notdir $@) %e s" -a -o $(SFN_BUILD)/times.txt

.PHONY: synth floorplan place cts route eco final handoff ci-flow floorplan-check withdrawn-check clean-flow datapath-report FORCE

synth: $(SFN_BUILD)/1_synth.v
floorplan: $(SFN_BUILD)/2_4_grid.odb
place: $(SFN_BUILD)/3_3_detail.odb
cts: $(SFN_BUILD)/4_3_repair.odb
route: $(SFN_BUILD)/5_2_route.odb
eco: $(SFN_BUILD)/5_6_reconnect.odb
final: $(SFN_BUILD)/6_final.gds

# INPUT CONTENT
# A stage's stamp changes only when the content of its inputs changes, so an edit that restores a file redoes nothing.
# It holds the hashes alone, without the paths, so that a build folder can be moved or copied.
$(SFN_BUILD)/inputs/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SFN_BUILD)/inputs/synth.sha $(SFN_BUILD)/inputs/floorplan.sha: $(SFN_BUILD)/memory.mk

INPUTS_synth = $(SFN_RTL) $(SFN_ROOT)/flow/config.mk $(SFN_ROOT)/flow/flatten.tcl $(SFN_BUILD)/memory.mk
INPUTS_floorplan = $(SDC) $(SFN_BUILD)/memory.tcl $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/floorplan.tcl $(wildcard $(SFN_ROOT)/flow/outline.txt)
INPUTS_macros = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/macros.tcl $(SFN_ROOT)/flow/pins.tcl
INPUTS_scan = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/scan.tcl
INPUTS_grid = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/grid.tcl
INPUTS_global = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/global_place.tcl $(SFN_ROOT)/flow/pins.tcl
INPUTS_stitch = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/scan_stitch.tcl
INPUTS_detail = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/detail_place.tcl
INPUTS_cts = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/cts.tcl
INPUTS_macro_clock = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/macro_clock.tcl
INPUTS_repair = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/repair.tcl
INPUTS_global_route = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/global_route.tcl
INPUTS_detail_route = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/routing.tcl $(SFN_ROOT)/flow/detail_route.tcl
INPUTS_extract = $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/extract.tcl
INPUTS_eco = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/routing.tcl $(SFN_ROOT)/flow/eco.tcl
INPUTS_eco_last = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/routing.tcl $(SFN_ROOT)/flow/eco_last.tcl
INPUTS_reconnect = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/routing.tcl $(SFN_ROOT)/flow/open_nets.py $(SFN_ROOT)/flow/reconnect.tcl
INPUTS_final = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/final.tcl

# MEMORY LIST
$(SFN_BUILD)/memory.mk $(SFN_BUILD)/memory.tcl &: FORCE
	@mkdir -p $(SFN_BUILD)
	python3 $(SFN_ROOT)/scripts/memory_list.py --out $(SFN_BUILD) $(SFN_RTL)

# SYNTHESIS
$(SFN_BUILD)/1_synth.v: $(SFN_BUILD)/inputs/synth.sha
	rm -f $(SFN_BUILD)/times.txt
	$(STAGE_TIME) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SFN_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  SFN_BUILD=$(SFN_BUILD) SFN_RTL="$(SFN_RTL)" NUM_CORES=$(NUM_CORES) clean_synth $(ORFS_RESULTS)/1_2_yosys.v
	FLATTEN_IN=$(ORFS_RESULTS)/1_2_yosys.v FLATTEN_OUT=$@ FLATTEN_STAT=$(SFN_BUILD)/1_synth_stat.txt \
	  yosys -q -l $(SFN_BUILD)/1_flatten.log -c $(SFN_ROOT)/flow/flatten.tcl

# FLOORPLAN
$(SFN_BUILD)/2_1_floorplan.odb: $(SFN_BUILD)/1_synth.v $(SFN_BUILD)/inputs/floorplan.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/2_1_floorplan.log $(SFN_ROOT)/flow/floorplan.tcl

$(SFN_BUILD)/2_2_macros.odb: $(SFN_BUILD)/2_1_floorplan.odb $(SFN_BUILD)/inputs/macros.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/2_2_macros.log $(SFN_ROOT)/flow/macros.tcl

$(SFN_BUILD)/2_3_scan.odb: $(SFN_BUILD)/2_2_macros.odb $(SFN_BUILD)/inputs/scan.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/2_3_scan.log $(SFN_ROOT)/flow/scan.tcl

$(SFN_BUILD)/2_4_grid.odb: $(SFN_BUILD)/2_3_scan.odb $(SFN_BUILD)/inputs/grid.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/2_4_grid.log $(SFN_ROOT)/flow/grid.tcl

# PLACEMENT
$(SFN_BUILD)/3_1_global.odb: $(SFN_BUILD)/2_4_grid.odb $(SFN_BUILD)/inputs/global.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/3_1_global.log $(SFN_ROOT)/flow/global_place.tcl

# Scan chains are stitched by location once the cells have their places.
$(SFN_BUILD)/3_2_stitch.odb: $(SFN_BUILD)/3_1_global.odb $(SFN_BUILD)/inputs/stitch.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/3_2_stitch.log $(SFN_ROOT)/flow/scan_stitch.tcl

$(SFN_BUILD)/3_3_detail.odb: $(SFN_BUILD)/3_2_stitch.odb $(SFN_BUILD)/inputs/detail.sha
	QT_QPA_PLATFORM=offscreen $(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/3_3_detail.log $(SFN_ROOT)/flow/detail_place.tcl

# CLOCK TREE
$(SFN_BUILD)/4_1_cts.odb: $(SFN_BUILD)/3_3_detail.odb $(SFN_BUILD)/inputs/cts.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/4_1_cts.log $(SFN_ROOT)/flow/cts.tcl

$(SFN_BUILD)/4_2_macro_clock.odb: $(SFN_BUILD)/4_1_cts.odb $(SFN_BUILD)/inputs/macro_clock.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/4_2_macro_clock.log $(SFN_ROOT)/flow/macro_clock.tcl

$(SFN_BUILD)/4_3_repair.odb: $(SFN_BUILD)/4_2_macro_clock.odb $(SFN_BUILD)/inputs/repair.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/4_3_repair.log $(SFN_ROOT)/flow/repair.tcl

# ROUTING
$(SFN_BUILD)/5_1_grt.odb: $(SFN_BUILD)/4_3_repair.odb $(SFN_BUILD)/inputs/global_route.sha
	$(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/5_1_grt.log $(SFN_ROOT)/flow/global_route.tcl

$(SFN_BUILD)/5_2_route.odb: $(SFN_BUILD)/5_1_grt.odb $(SFN_BUILD)/inputs/detail_route.sha
	$(STAGE_TIME) openroad -no_init -threads $(ROUTE_CORES) -exit -log $(SFN_BUILD)/5_2_route.log $(SFN_ROOT)/flow/detail_route.tcl

# The last misses on the routed wires are repaired by a scripted ECO, each round on the database before it:
# extraction in a session of its own, then repair and routing of the changed nets only. The flow runs three rounds.
# The first repairs the nets that it changes, its own macro clock stages among them, on their estimates only. The
# second repairs them again on the first round's routed wires, and the third repairs what the second leaves.
$(SFN_BUILD)/5_3_extract_slow.spef $(SFN_BUILD)/5_3_extract_fast.spef &: $(SFN_BUILD)/5_2_route.odb $(SFN_BUILD)/inputs/extract.sha
	ECO_ROUND=5_3 ECO_FROM=5_2_route $(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/5_3_extract.log $(SFN_ROOT)/flow/extract.tcl

$(SFN_BUILD)/5_3_eco.odb: $(SFN_BUILD)/5_2_route.odb $(SFN_BUILD)/5_3_extract_slow.spef $(SFN_BUILD)/inputs/eco.sha
	ECO_ROUND=5_3 ECO_FROM=5_2_route $(STAGE_TIME) openroad -no_init -threads $(ECO_CORES) -exit \
	  -log $(SFN_BUILD)/5_3_eco.log $(SFN_ROOT)/flow/eco.tcl

$(SFN_BUILD)/5_4_extract_slow.spef $(SFN_BUILD)/5_4_extract_fast.spef &: $(SFN_BUILD)/5_3_eco.odb $(SFN_BUILD)/inputs/extract.sha
	ECO_ROUND=5_4 ECO_FROM=5_3_eco $(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/5_4_extract.log $(SFN_ROOT)/flow/extract.tcl

$(SFN_BUILD)/5_4_eco.odb: $(SFN_BUILD)/5_3_eco.odb $(SFN_BUILD)/5_4_extract_slow.spef $(SFN_BUILD)/inputs/eco.sha
	ECO_ROUND=5_4 ECO_FROM=5_3_eco $(STAGE_TIME) openroad -no_init -threads $(ECO_CORES) -exit \
	  -log $(SFN_BUILD)/5_4_eco.log $(SFN_ROOT)/flow/eco.tcl

# The third round repairs only what the second round's extraction still shows under its margins, scan enable as
# shift times it among them, and leaves the clock trees and the rows as they are (flow/eco_last.tcl).
$(SFN_BUILD)/5_5_extract_slow.spef $(SFN_BUILD)/5_5_extract_fast.spef &: $(SFN_BUILD)/5_4_eco.odb $(SFN_BUILD)/inputs/extract.sha
	ECO_ROUND=5_5 ECO_FROM=5_4_eco $(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/5_5_extract.log $(SFN_ROOT)/flow/extract.tcl

$(SFN_BUILD)/5_5_eco.odb: $(SFN_BUILD)/5_4_eco.odb $(SFN_BUILD)/5_5_extract_slow.spef $(SFN_BUILD)/inputs/eco_last.sha
	ECO_ROUND=5_5 ECO_FROM=5_4_eco $(STAGE_TIME) openroad -no_init -threads $(ECO_CORES) -exit \
	  -log $(SFN_BUILD)/5_5_eco.log $(SFN_ROOT)/flow/eco_last.tcl

# Nets that the third round's route left open, found in its extraction, are routed again (flow/reconnect.tcl).
$(SFN_BUILD)/5_6_extract_slow.spef $(SFN_BUILD)/5_6_extract_fast.spef &: $(SFN_BUILD)/5_5_eco.odb $(SFN_BUILD)/inputs/extract.sha
	ECO_ROUND=5_6 ECO_FROM=5_5_eco $(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/5_6_extract.log $(SFN_ROOT)/flow/extract.tcl

$(SFN_BUILD)/5_6_reconnect.odb: $(SFN_BUILD)/5_5_eco.odb $(SFN_BUILD)/5_6_extract_slow.spef $(SFN_BUILD)/inputs/reconnect.sha
	python3 $(SFN_ROOT)/flow/open_nets.py $(SFN_BUILD)/5_6_extract.spef $(SFN_BUILD)/5_6_open_nets.txt
	ECO_ROUND=5_6 ECO_FROM=5_5_eco $(STAGE_TIME) openroad -no_init -threads $(ECO_CORES) -exit \
	  -log $(SFN_BUILD)/5_6_reconnect.log $(SFN_ROOT)/flow/reconnect.tcl

# DATAPATH REPORT
# Worst path and wire length of the accumulator's read, write and copy legs on one stage's database, by hand, for
# example make datapath-report REPORT_STAGE=5_1_grt.
REPORT_STAGE = 5_1_grt
datapath-report:
	REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD) -log $(SFN_BUILD)/datapath_$(REPORT_STAGE).log $(SFN_ROOT)/flow/datapath_report.tcl

# FINAL VIEWS
# The final views come from the third ECO round, with its open nets routed again. FINAL_FROM names another routed
# database (5_5_eco, 5_4_eco, 5_3_eco, 5_2_route) for a run whose round did not converge; such a run names it in
# its record.
FINAL_FROM = 5_6_reconnect
export FINAL_FROM
$(SFN_BUILD)/6_final.odb $(SFN_BUILD)/6_final.def $(SFN_BUILD)/6_final.v &: $(SFN_BUILD)/$(FINAL_FROM).odb $(SFN_BUILD)/inputs/final.sha
	QT_QPA_PLATFORM=offscreen $(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/6_final.log $(SFN_ROOT)/flow/final.tcl

# The layout technology names its LEFs relative to the DEF's folder, so it is made there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
memory_list = $(shell sed -n 's/^$(1) = //p' $(SFN_BUILD)/memory.mk)
$(SFN_BUILD)/6_final.gds: $(SFN_BUILD)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(SFN_BUILD)/klayout.lyt --reference-dir $(SFN_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call memory_list,MEMORY_LEF)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  $(STAGE_TIME) klayout -zz -rd design_name=sfn_echo -rd in_def=$(SFN_BUILD)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(call memory_list,MEMORY_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(SFN_BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SFN_BUILD)/6_gds.log 2>&1

# HAND-OFF VIEWS
# For each corner the SPEF with the input slews, then the timing model, and last each mode's SDC with the abstract
# and netlist, all from the routed database. handoff-views copies the abstract and the timing models over the
# released ones in views/, which are committed; sign-off compares them with those that make handoff builds.
HANDOFF := $(SFN_BUILD)/handoff
RELEASED_VIEWS := sfn_echo.lef sfn_echo_slow.lib sfn_echo_fast.lib

handoff: $(SFN_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	for step in slow_wires slow fast_wires fast func shift; do \
	  HANDOFF_STEP=$$step $(OPENROAD) -log $(HANDOFF)/$$step.log $(SFN_ROOT)/flow/handoff.tcl || exit 1; \
	done
	cp $(SFN_BUILD)/6_final.odb $(HANDOFF)/sfn_echo.odb
	cp $(SFN_BUILD)/6_final.gds $(HANDOFF)/sfn_echo.gds

.PHONY: handoff-views
handoff-views: handoff
	@mkdir -p $(SFN_ROOT)/views
	cp $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) $(SFN_ROOT)/views/

# CHECKS
ci-flow: $(SFN_BUILD)/3_2_stitch.odb
	$(OPENROAD) -log $(SFN_BUILD)/ci_checks.log $(SFN_ROOT)/flow/ci_checks.tcl

floorplan-check: $(SFN_BUILD)/3_3_detail.odb
	openroad -python -exit $(SFN_ROOT)/checks/floorplan_check.py \
	  --floorplan $(SFN_BUILD)/2_1_floorplan.odb --placed $(SFN_BUILD)/3_3_detail.odb --build $(SFN_BUILD)

# The check must also fail once the filter is taken out of the memory list.
withdrawn-check:
	python3 $(SFN_ROOT)/tests/withdrawn_macro/check.py --work $(SFN_BUILD)/withdrawn/filtered $(SFN_RTL)
	sed 's/ if shape not in WITHDRAWN//' $(SFN_ROOT)/scripts/memory_list.py > $(SFN_BUILD)/withdrawn/unfiltered.py
	! cmp -s $(SFN_ROOT)/scripts/memory_list.py $(SFN_BUILD)/withdrawn/unfiltered.py
	! python3 $(SFN_ROOT)/tests/withdrawn_macro/check.py --work $(SFN_BUILD)/withdrawn/unfiltered \
	  --memory-script $(SFN_BUILD)/withdrawn/unfiltered.py $(SFN_RTL) > $(SFN_BUILD)/withdrawn/unfiltered.log 2>&1
	@echo "withdrawn-check: without the filter the check fails, as it must (withdrawn/unfiltered.log)"

clean-flow:
	rm -rf $(SFN_BUILD)
