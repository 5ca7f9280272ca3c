SFN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SFN_BUILD ?= $(SFN_ROOT)/build/sfn_echo
SFN_RTL ?= $(sort $(wildcard $(SFN_ROOT)/rtl/*.sv))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6

export SFN_ROOT SFN_BUILD FLOW_HOME NUM_CORES

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
ORFS_WORK := $(SFN_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/sfn_echo/base
SDC := $(SFN_ROOT)/constraints/func.sdc $(SFN_ROOT)/constraints/sfn_echo.sdc
STAGE_TIME = /usr/bin/time -f "$(notdir $@) %e s" -a -o $(SFN_BUILD)/times.txt

.PHONY: synth floorplan place ci-flow floorplan-check withdrawn-check clean-flow FORCE

synth: $(SFN_BUILD)/1_synth.v
floorplan: $(SFN_BUILD)/2_4_grid.odb
place: $(SFN_BUILD)/3_2_detail.odb

# INPUT CONTENT
# A stage's stamp changes only when the content of its inputs changes, so an edit that restores a file redoes nothing.
$(SFN_BUILD)/inputs/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SFN_BUILD)/inputs/synth.sha $(SFN_BUILD)/inputs/floorplan.sha: $(SFN_BUILD)/memory.mk

INPUTS_synth = $(SFN_RTL) $(SFN_ROOT)/flow/config.mk $(SFN_BUILD)/memory.mk
INPUTS_floorplan = $(SDC) $(SFN_BUILD)/memory.tcl $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/floorplan.tcl
INPUTS_macros = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/macros.tcl $(SFN_ROOT)/flow/pins.tcl
INPUTS_scan = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/scan.tcl
INPUTS_grid = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/grid.tcl
INPUTS_global = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/global_place.tcl $(SFN_ROOT)/flow/pins.tcl
INPUTS_detail = $(SDC) $(SFN_ROOT)/flow/load.tcl $(SFN_ROOT)/flow/detail_place.tcl

# MEMORY LIST
$(SFN_BUILD)/memory.mk $(SFN_BUILD)/memory.tcl &: FORCE
	@mkdir -p $(SFN_BUILD)
	python3 $(SFN_ROOT)/scripts/memory_list.py --out $(SFN_BUILD) $(SFN_RTL)

# SYNTHESIS
$(SFN_BUILD)/1_synth.v: $(SFN_BUILD)/inputs/synth.sha
	rm -f $(SFN_BUILD)/times.txt
	$(STAGE_TIME) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(SFN_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  SFN_BUILD=$(SFN_BUILD) SFN_RTL="$(SFN_RTL)" NUM_CORES=$(NUM_CORES) clean_synth $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/sfn_echo/base/synth_stat.txt $(SFN_BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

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

$(SFN_BUILD)/3_2_detail.odb: $(SFN_BUILD)/3_1_global.odb $(SFN_BUILD)/inputs/detail.sha
	QT_QPA_PLATFORM=offscreen $(STAGE_TIME) $(OPENROAD) -log $(SFN_BUILD)/3_2_detail.log $(SFN_ROOT)/flow/detail_place.tcl

# CHECKS
ci-flow: $(SFN_BUILD)/3_1_global.odb
	$(OPENROAD) -log $(SFN_BUILD)/ci_checks.log $(SFN_ROOT)/flow/ci_checks.tcl

floorplan-check: $(SFN_BUILD)/3_2_detail.odb
	openroad -python -exit $(SFN_ROOT)/checks/floorplan_check.py \
	  --floorplan $(SFN_BUILD)/2_1_floorplan.odb --placed $(SFN_BUILD)/3_2_detail.odb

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
