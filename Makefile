include flow/flow.mk
include tests/xprop/xprop.mk
include tests/power_up/power_up.mk
include checks/checks.mk
include tests/scan/scan.mk
include flow/power/power.mk

SIGNOFF_CONFIG := signoff/sfn_echo.toml
PLACED := $(SFN_BUILD)/3_3_detail.odb
SIGNOFF_CORES := 12
# The bench and mutants beside the flow in CI.
FUNCTION_CORES := 8

.PHONY: ci model-check function early signoff release signoff-faults own-checks

# CONTINUOUS INTEGRATION
# The bench with coverage and mutants, the flow through placement and the project's own checks run side by side, and
# the early sign-off run on the placed database follows.
CI_JOBS := model-check function xprop xprop-bad power-up power-up-bad ci-flow withdrawn-check floorplan-check

ci:
	$(MAKE) -j 4 -O $(CI_JOBS)
	$(MAKE) early

model-check:
	python3 model/test_model.py
	python3 model/generate_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out build/ci/function

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(NUM_CORES) --out build/ci/early

# SIGN-OFF
# Every stage to GDS, the hand-off views that sign-off compares with the released ones, the full sign-off run and
# the project's own scripts. A failure of one does not stop the others, and any failure fails the target.
# The own checks write to files of their own. All but the clock report, which reads sign-off's parasitics, run three
# at a time beside sign-off, and their output follows sign-off's.
OWN_CHECK_JOBS := 3
CLOCK_CHECKS := clock-report clock-report-bad
OWN_CHECKS := xprop xprop-bad power-up power-up-bad withdrawn-check floorplan-check floorplan-check-routed floorplan-check-routed-bad \
  targets-check targets-check-bad scan-sim scan-sim-bad wells-check wells-check-bad $(CLOCK_CHECKS)
OWN_CHECKS_LOG := build/signoff/own_checks.log

signoff: $(SFN_BUILD)/6_final.gds
	status=0; \
	$(MAKE) handoff || status=1; \
	mkdir -p $(dir $(OWN_CHECKS_LOG)); \
	$(MAKE) -k -j $(OWN_CHECK_JOBS) -O $(filter-out $(CLOCK_CHECKS),$(OWN_CHECKS)) > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/sfn_echo || status=1; \
	wait $$checks || status=1; \
	cat $(OWN_CHECKS_LOG); \
	$(MAKE) -k -j 2 -O $(CLOCK_CHECKS) CLOCK_SPEF_SLOW=$(SFN_ROOT)/build/signoff/sfn_echo/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(SFN_ROOT)/build/signoff/sfn_echo/parasitics/fast_1p32V_m40C.spef || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# The release run, in the checkout of a finished make signoff. It also plants the faults that need the routed design.
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release

# The faults group alone, as make signoff runs it, in a folder of its own.
FAULTS_OUT = build/signoff/faults

signoff-faults:
	signoff run $(SIGNOFF_CONFIG) --only faults -j $(SIGNOFF_CORES) --out $(FAULTS_OUT)
