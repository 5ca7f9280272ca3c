include flow/flow.mk

SIGNOFF_CONFIG := signoff/sfn_echo.toml
PLACED := $(SFN_BUILD)/3_2_detail.odb

.PHONY: ci model-check function early

# CONTINUOUS INTEGRATION
# The bench, its mutants, the flow through placement, the early sign-off run and the project's own checks.
ci: model-check function ci-flow early withdrawn-check floorplan-check

model-check:
	python3 model/test_model.py
	python3 model/generate_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/ci/function

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(NUM_CORES) --out build/ci/early
