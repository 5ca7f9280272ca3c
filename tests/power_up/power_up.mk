.PHONY: power-up power-up-bad

# POWER-UP FROM RANDOM FLOPS
# Verilator gives every flop and latch without an initialiser a value drawn from the run's seed, and the bench
# holds all three resets low from time 0. Where the core reset synchroniser starts low, no asynchronous clear
# need fire, and only gates that open in reset bring their registers to the reset values.
POWER_UP_BUILD := $(SFN_BUILD)/power_up
POWER_UP_BENCH := $(SFN_ROOT)/tb/sfn_echo_tb.sv
POWER_UP_RTL = $(addprefix $(SFN_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SFN_ROOT)/design.json))
# A tracker whose site gates lack the reset term keeps its start values in 6 of these seeds, about one in eight, so
# a set of 48 seeds drawn afresh would miss it about once in 600 times.
POWER_UP_SEEDS := $(shell seq 1 48)
POWER_UP_JOBS := 4
POWER_UP_TIMEOUT := 120

POWER_UP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_UP_MODELS := $(POWER_UP_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(POWER_UP_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(POWER_UP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SFN_ROOT)/tests/power_up/sg13g2_slgcp_1.sv

# --x-initial unique lets +verilator+rand+reset+2 draw the start values at run time, and --x-assign unique does the
# same for the RTL's explicit X. FUNCTIONAL selects the SRAM models without timing checks.
POWER_UP_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --top-module sfn_echo_tb \
  --output-groups 4 --output-split-cfuncs 1000 --build-jobs $(POWER_UP_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# $(call power_up_run,FOLDER,RTL FILES) builds the bench into FOLDER and runs it once per seed. It leaves
# build.log, seed_N.log and seed_N.status there, and status is pass only if every seed passed.
define power_up_run
	@rm -rf $(1) && mkdir -p $(1)
	@echo "verilator $(POWER_UP_FLAGS) --Mdir $(1)/obj ... > $(1)/build.log"
	@if ! /usr/bin/time -f 'power-up build %e s' -o $(1)/build_time.log verilator $(POWER_UP_FLAGS) \
	    --Mdir $(1)/obj $(POWER_UP_BENCH) $(2) $(POWER_UP_MODELS) > $(1)/build.log 2>&1; then \
	  grep -m 20 -e '%Error' -e 'error:' $(1)/build.log; echo build-error > $(1)/status; \
	else \
	  cat $(1)/build_time.log; \
	  cd $(SFN_ROOT) && sh tests/power_up/power_up_runs.sh $(1)/obj/Vsfn_echo_tb $(1) $(POWER_UP_JOBS) \
	    $(POWER_UP_TIMEOUT) $(POWER_UP_SEEDS) | tee $(1)/runs.log; \
	  ran=$$(grep -c '^power-up seed' $(1)/runs.log); \
	  passed=$$(grep -c '^power-up seed [0-9]*: pass$$' $(1)/runs.log); \
	  echo "power-up: $$ran of $(words $(POWER_UP_SEEDS)) seeds ran, $$passed passed"; \
	  if [ "$$ran" -eq $(words $(POWER_UP_SEEDS)) ] && [ "$$passed" -eq "$$ran" ]; then \
	    echo pass > $(1)/status; \
	  else \
	    echo fail > $(1)/status; \
	  fi; \
	fi
endef

power-up:
	$(call power_up_run,$(POWER_UP_BUILD)/rtl,$(POWER_UP_RTL))
	@test "$$(cat $(POWER_UP_BUILD)/rtl/status)" = pass || \
	  { echo "power-up: FAIL, $$(cat $(POWER_UP_BUILD)/rtl/status) ($(POWER_UP_BUILD)/rtl)"; exit 1; }

# PLANTED FAULT
# The copy of site_tracker.sv loses the reset term of the per-site delay and Doppler gates, so a seed whose core
# reset starts low keeps the start values of SITE_TRACK. Every seed must run to its summary, at least one must
# fail, and each failing seed must fail on a SITE_TRACK reset value.
POWER_UP_TRACKER := $(SFN_ROOT)/rtl/site_tracker.sv
POWER_UP_OTHER_RTL = $(filter-out $(POWER_UP_TRACKER),$(POWER_UP_RTL))

power-up-bad:
	mkdir -p $(POWER_UP_BUILD)/source
	sed -E 's/(\.enable +\((delay|doppler)_store\[s\]) \|\| !rst_n\)/\1)/' $(POWER_UP_TRACKER) \
	  > $(POWER_UP_BUILD)/source/site_tracker_gates.sv
	test "$$(diff $(POWER_UP_TRACKER) $(POWER_UP_BUILD)/source/site_tracker_gates.sv | grep -c '^>')" -eq 2 || \
	  { echo "power-up-bad: the sed did not remove exactly the two reset terms of the site gates"; exit 1; }
	$(call power_up_run,$(POWER_UP_BUILD)/bad_gates,$(POWER_UP_OTHER_RTL) $(POWER_UP_BUILD)/source/site_tracker_gates.sv)
	test "$$(cat $(POWER_UP_BUILD)/bad_gates/status)" = fail
	test "$$(grep -c -e ': pass$$' -e ': fail, ' $(POWER_UP_BUILD)/bad_gates/runs.log)" -eq $(words $(POWER_UP_SEEDS))
	for seed in $$(sed -n 's/^power-up seed \([0-9]*\): fail, .*/\1/p' $(POWER_UP_BUILD)/bad_gates/runs.log); do \
	  grep -q '^ERROR.*SITE_TRACK\[[0-9]*\] at reset is' $(POWER_UP_BUILD)/bad_gates/seed_$$seed.log || \
	    { echo "power-up-bad: seed $$seed fails on something else"; exit 1; }; \
	done
	failed=$$(grep -c ': fail, ' $(POWER_UP_BUILD)/bad_gates/runs.log); test "$$failed" -ge 1 && \
	  echo "power-up-bad: $$failed of $(words $(POWER_UP_SEEDS)) seeds fail on a SITE_TRACK reset value, as they must"
