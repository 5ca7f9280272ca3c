.PHONY: scan-sim scan-sim-bad

# SCAN SHIFT SIMULATION
SCAN_NETLIST = $(SFN_BUILD)/6_final.v
SCAN_CHAINS = $(SFN_BUILD)/scan_chains.json
SCAN_BUILD := $(SFN_BUILD)/scan
SCAN_BENCH := $(SFN_ROOT)/tests/scan/scan_tb.sv
SCAN_TOOL := python3 $(SFN_ROOT)/tests/scan/scan_chains.py
SCAN_TIMEOUT := 3600

SCAN_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS := $(SCAN_BUILD)/models/sg13g2_stdcell.v $(SCAN_CELL_MODELS)/sg13g2_udp.v \
  $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# FUNCTIONAL selects the SRAM models without their timing checks.
SCAN_FLAGS := -g2012 -DFUNCTIONAL -s scan_tb

$(SCAN_BUILD)/models/sg13g2_stdcell.v: $(SCAN_CELL_MODELS)/sg13g2_stdcell.v $(SFN_ROOT)/tests/scan/scan_chains.py
	mkdir -p $(@D)
	$(SCAN_TOOL) cells --source $< --out $@

# $(call scan_run,FOLDER,NETLIST,CHAINS) traces the chains through the netlist, runs the shift and leaves links.log,
# run.log and the two verdicts links_status and status in FOLDER. The bench takes its lengths from the chain file.
# vvp can exit with 0 when it is stopped, so only the SCAN PASS line with no failure line counts as a pass.
define scan_run
	rm -rf $(1) && mkdir -p $(1)
	if $(SCAN_TOOL) links --netlist $(2) --chains $(3) --lengths $(1)/lengths.f > $(1)/links.log 2>&1 \
	    && grep -q '^SCAN LINKS PASS' $(1)/links.log; then \
	  echo pass > $(1)/links_status; \
	else \
	  echo fail > $(1)/links_status; \
	fi
	if ! test -s $(1)/lengths.f; then \
	  echo lengths > $(1)/status; \
	elif ! iverilog $(SCAN_FLAGS) -o $(1)/scan.vvp $(SCAN_BENCH) $(2) $(SCAN_MODELS) > $(1)/compile.log 2>&1; then \
	  grep -v 'ifnone with an edge-sensitive path' $(1)/compile.log; echo compile > $(1)/status; \
	elif /usr/bin/time -f 'SCAN run time %e s' -o $(1)/time.log \
	      timeout $(SCAN_TIMEOUT) vvp -n $(1)/scan.vvp $$(cat $(1)/lengths.f) > $(1)/run.log 2>&1 \
	    && grep -q '^SCAN PASS' $(1)/run.log && ! grep -q -e 'SCAN FAIL' -e '^ERROR' -e '^FATAL' $(1)/run.log; then \
	  echo pass > $(1)/status; \
	else \
	  echo fail > $(1)/status; \
	fi
	cat $(1)/time.log 2>/dev/null || true
endef

scan-sim: $(SCAN_BUILD)/models/sg13g2_stdcell.v
	$(call scan_run,$(SCAN_BUILD)/run,$(SCAN_NETLIST),$(SCAN_CHAINS))
	@grep '^SCAN' $(SCAN_BUILD)/run/links.log $(SCAN_BUILD)/run/run.log 2>/dev/null || true
	@test "$$(cat $(SCAN_BUILD)/run/links_status)" = pass || \
	  { echo "scan-sim: the link trace failed ($(SCAN_BUILD)/run/links.log)"; exit 1; }
	@test "$$(cat $(SCAN_BUILD)/run/status)" = pass || \
	  { echo "scan-sim: $$(cat $(SCAN_BUILD)/run/status) failed ($(SCAN_BUILD)/run)"; exit 1; }

# BROKEN CHAINS
# The SCD connections of chains 1 and 2 are exchanged at position 900, so the two chains trade their tails and keep
# their lengths. Only the patterns of their own and the link trace can tell. Both checks must fail, and the bench
# must find the pattern of chain 2 at scan_out[1] and that of chain 1 at scan_out[2].
SCAN_BAD_NETLIST := $(SCAN_BUILD)/bad/sfn_echo_swapped.v

scan-sim-bad: $(SCAN_BUILD)/models/sg13g2_stdcell.v
	mkdir -p $(dir $(SCAN_BAD_NETLIST))
	$(SCAN_TOOL) swap --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_BAD_NETLIST) \
	  --first 1 --second 2 --position 900
	! cmp -s $(SCAN_NETLIST) $(SCAN_BAD_NETLIST)
	$(call scan_run,$(SCAN_BUILD)/bad/run,$(SCAN_BAD_NETLIST),$(SCAN_CHAINS))
	@grep '^SCAN' $(SCAN_BUILD)/bad/run/links.log $(SCAN_BUILD)/bad/run/run.log 2>/dev/null || true
	test "$$(cat $(SCAN_BUILD)/bad/run/links_status)" = fail
	test "$$(cat $(SCAN_BUILD)/bad/run/status)" = fail
	grep -q 'SCAN FAIL chain 1: its last 64 bits are the pattern of chain 2 delayed by' $(SCAN_BUILD)/bad/run/run.log
	grep -q 'SCAN FAIL chain 2: its last 64 bits are the pattern of chain 1 delayed by' $(SCAN_BUILD)/bad/run/run.log
	@echo "scan-sim-bad: the swapped chains fail both checks, as they must (bad/run/links.log, bad/run/run.log)"
