# LAYOUT CHECKS
# Read after flow/flow.mk, which sets SFN_ROOT, SFN_BUILD and NUM_CORES.
FINAL_ODB = $(SFN_BUILD)/6_final.odb
FINAL_DEF = $(SFN_BUILD)/6_final.def
FINAL_NETLIST = $(SFN_BUILD)/6_final.v
FINAL_GDS = $(SFN_BUILD)/6_final.gds
FLOORPLAN_ODB = $(SFN_BUILD)/2_1_floorplan.odb
SCAN_PLAN = $(SFN_BUILD)/scan_chains.json
CHECKS_WORK = $(SFN_BUILD)/checks

CLOCK_ODB = $(FINAL_ODB)
CLOCK_SPEF_SLOW =
CLOCK_SPEF_FAST =
CLOCK_REPORT = $(CHECKS_WORK)/clock_report.txt
# A database before the clock tree, for the failing run.
CLOCK_UNBUILT = $(SFN_BUILD)/3_3_detail.odb

CHECK_TCL := openroad -no_init -threads $(NUM_CORES) -exit
CHECK_PYTHON := openroad -python -exit
BAD := $(CHECKS_WORK)/bad

.PHONY: clock-report clock-report-bad targets-check targets-check-bad floorplan-check-routed floorplan-check-routed-bad wells-check wells-check-bad

# CLOCK REPORT
# Each corner runs in its own session and adds its part to the report.
clock-report:
	@mkdir -p $(CHECKS_WORK) $(dir $(CLOCK_REPORT))
	rm -f $(CLOCK_REPORT)
	status=0; \
	CLOCK_DB=$(CLOCK_ODB) CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_SPEF_SLOW) CLOCK_REPORT=$(CLOCK_REPORT) \
	  $(CHECK_TCL) -log $(CHECKS_WORK)/clock_slow.log $(SFN_ROOT)/checks/clock_report.tcl || status=1; \
	CLOCK_DB=$(CLOCK_ODB) CLOCK_CORNER=fast CLOCK_SPEF=$(CLOCK_SPEF_FAST) CLOCK_REPORT=$(CLOCK_REPORT) \
	  $(CHECK_TCL) -log $(CHECKS_WORK)/clock_fast.log $(SFN_ROOT)/checks/clock_report.tcl || status=1; \
	exit $$status

# The slow corner alone, which sign-off's faults run, since one corner is enough to see them fail. Without a SPEF
# named it reads the one of make handoff if there is one, since the estimate from placement puts the residual banks'
# lead over the band. A fault that changes the database removes that SPEF, which no longer fits it.
HANDOFF_SPEF_SLOW = $(wildcard $(SFN_BUILD)/handoff/sfn_echo_slow.spef)

.PHONY: clock-report-slow
clock-report-slow:
	@mkdir -p $(CHECKS_WORK)
	rm -f $(CHECKS_WORK)/clock_report_slow.txt
	CLOCK_DB=$(CLOCK_ODB) CLOCK_CORNER=slow CLOCK_SPEF=$(or $(CLOCK_SPEF_SLOW),$(HANDOFF_SPEF_SLOW)) \
	  CLOCK_REPORT=$(CHECKS_WORK)/clock_report_slow.txt \
	  $(CHECK_TCL) -log $(CHECKS_WORK)/clock_report_slow.log $(SFN_ROOT)/checks/clock_report.tcl

# The report must fail on the database before the tree, and on a copy with one SRAM clock pin on a leaf net.
clock-report-bad:
	@mkdir -p $(BAD)
	rm -f $(BAD)/unbuilt.txt $(BAD)/late_macro.txt
	! CLOCK_DB=$(CLOCK_UNBUILT) CLOCK_CORNER=slow CLOCK_REPORT=$(BAD)/unbuilt.txt \
	  $(CHECK_TCL) $(SFN_ROOT)/checks/clock_report.tcl > $(BAD)/unbuilt.log 2>&1
	grep "^FAIL core_clk tree" $(BAD)/unbuilt.txt
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/faults.py late-macro-clock --input $(CLOCK_ODB) \
	  --output $(BAD)/late_macro.odb > $(BAD)/late_macro_fault.log 2>&1
	macro=$$(sed -n 's|^faults: \(.*\)/A_CLK moved .*|\1|p' $(BAD)/late_macro_fault.log); \
	test -n "$$macro" && \
	! CLOCK_DB=$(BAD)/late_macro.odb CLOCK_CORNER=slow CLOCK_REPORT=$(BAD)/late_macro.txt \
	  $(CHECK_TCL) $(SFN_ROOT)/checks/clock_report.tcl > $(BAD)/late_macro.log 2>&1 && \
	grep -F "FAIL macro clock lead $$macro:" $(BAD)/late_macro.txt
	@echo "clock-report-bad: both spoiled inputs fail, as they must"

# MACROS AND UTILIZATION
targets-check:
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/targets.py --layout $(FINAL_ODB) --netlist $(FINAL_NETLIST) \
	  --gds $(FINAL_GDS) --floorplan $(FLOORPLAN_ODB) --build $(SFN_BUILD)

# One 512x64 renamed to the withdrawn 2048x64 in the DEF and in the netlist, and a GDS that holds the withdrawn cell.
TARGETS := $(CHECK_PYTHON) $(SFN_ROOT)/checks/targets.py --floorplan $(FLOORPLAN_ODB) --build $(SFN_BUILD)
RENAME := sed '0,/ RM_IHPSG13_1P_512x64_c2_bm_bist /s// RM_IHPSG13_1P_2048x64_c2_bm_bist /'

targets-check-bad:
	@mkdir -p $(BAD)
	$(RENAME) $(FINAL_DEF) > $(BAD)/withdrawn.def
	! cmp -s $(FINAL_DEF) $(BAD)/withdrawn.def
	! $(TARGETS) --layout $(BAD)/withdrawn.def --netlist $(FINAL_NETLIST) --gds $(FINAL_GDS) > $(BAD)/withdrawn_def.log 2>&1
	grep "^FAIL withdrawn macro in the layout" $(BAD)/withdrawn_def.log
	$(RENAME) $(FINAL_NETLIST) > $(BAD)/withdrawn.v
	! cmp -s $(FINAL_NETLIST) $(BAD)/withdrawn.v
	! $(TARGETS) --layout $(FINAL_ODB) --netlist $(BAD)/withdrawn.v --gds $(FINAL_GDS) > $(BAD)/withdrawn_v.log 2>&1
	grep "^FAIL withdrawn macro in the netlist" $(BAD)/withdrawn_v.log
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/faults.py withdrawn-gds --output $(BAD)/withdrawn.gds \
	  > $(BAD)/withdrawn_gds_fault.log 2>&1
	! $(TARGETS) --layout $(FINAL_ODB) --netlist $(FINAL_NETLIST) --gds $(BAD)/withdrawn.gds > $(BAD)/withdrawn_gds.log 2>&1
	grep "^FAIL withdrawn macro in the GDS" $(BAD)/withdrawn_gds.log
	@echo "targets-check-bad: the withdrawn macro fails in the DEF, the netlist and the GDS, as it must"

# FLOORPLAN AND SCAN ON THE ROUTED DESIGN
FLOORPLAN_CHECK := $(CHECK_PYTHON) $(SFN_ROOT)/checks/floorplan_check.py --floorplan $(FLOORPLAN_ODB) \
  --chains $(SCAN_PLAN) --build $(SFN_BUILD)

floorplan-check-routed:
	$(FLOORPLAN_CHECK) --placed $(FINAL_ODB)
	$(FLOORPLAN_CHECK) --placed $(FINAL_DEF)

floorplan-check-routed-bad:
	@mkdir -p $(BAD)
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/faults.py swap-scan-inputs --input $(FINAL_ODB) --output $(BAD)/swapped.odb \
	  > $(BAD)/swapped_fault.log 2>&1
	! $(FLOORPLAN_CHECK) --placed $(BAD)/swapped.odb > $(BAD)/swapped.log 2>&1
	grep "^FAIL scan chain" $(BAD)/swapped.log
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/faults.py scan-controls --input $(FINAL_ODB) --output $(BAD)/controls.odb \
	  --plan $(SCAN_PLAN) --plan-output $(BAD)/controls.json > $(BAD)/controls_fault.log 2>&1
	! $(CHECK_PYTHON) $(SFN_ROOT)/checks/floorplan_check.py --floorplan $(FLOORPLAN_ODB) --chains $(BAD)/controls.json \
	  --build $(SFN_BUILD) --placed $(BAD)/controls.odb > $(BAD)/controls.log 2>&1
	grep "^FAIL scan enable" $(BAD)/controls.log
	grep "^FAIL scan chain .*ends on the synchroniser stage" $(BAD)/controls.log
	grep "^FAIL scan chain .*clocked from" $(BAD)/controls.log
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/faults.py lowered-bank --input $(FINAL_ODB) --output $(BAD)/lowered.odb \
	  > $(BAD)/lowered_fault.log 2>&1
	! $(FLOORPLAN_CHECK) --placed $(BAD)/lowered.odb > $(BAD)/lowered.log 2>&1
	grep "^FAIL accumulator top row on the top edge" $(BAD)/lowered.log
	@echo "floorplan-check-routed-bad: swapped scan inputs, a scan enable from test_mode, a chain ending on a" \
	  "synchroniser stage, a chain off its planned clock and a bank a row below the top edge fail, as they must"

# WELLS
# Sign-off's DRC reads the SRAMs as black boxes whose NWell has no tap, so its wells rules fire on them. The kit's
# wells rules on the streamed GDS, with the SRAMs' own layouts, stand in for that item.
WELLS_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

wells-check:
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/wells.py --gds $(FINAL_GDS) --deck $(WELLS_DECK) \
	  --report $(CHECKS_WORK)/wells.lyrdb

# Two untapped NWell boxes 1.0 um apart must break NW.b1.
wells-check-bad:
	@mkdir -p $(BAD)
	$(CHECK_PYTHON) $(SFN_ROOT)/checks/faults.py floating-nwell --output $(BAD)/floating_nwell.gds \
	  > $(BAD)/floating_nwell_fault.log 2>&1
	! $(CHECK_PYTHON) $(SFN_ROOT)/checks/wells.py --gds $(BAD)/floating_nwell.gds --deck $(WELLS_DECK) \
	  --report $(BAD)/floating_nwell.lyrdb > $(BAD)/floating_nwell.log 2>&1
	grep "^FAIL wells rule NW.b1" $(BAD)/floating_nwell.log
	@echo "wells-check-bad: untapped NWell 1.0 um apart breaks NW.b1, as it must"
