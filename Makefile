# pelmo-rcc: make ci (the CI test), make model, make coverage, make lane-place, make top-place, make signoff

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: ci model coverage coverage-selftest signoff levels bench early check-floorplan

# flow stages: lane-synth, lane-gpl, lane-place, top-place and the rest
lane-% top-%:
	$(MAKE) -f flow/flow.mk NUM_THREADS=$(NUM_THREADS) $@

synth floorplan pdn gpl place abstract image:
	$(MAKE) -f flow/flow.mk NUM_THREADS=$(NUM_THREADS) $@

# refit protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# RTL line and branch coverage of the bench runs, and the check that it rejects bad inputs
coverage:
	python3 scripts/coverage.py

coverage-selftest:
	python3 scripts/coverage.py --selftest tests/cases/coverage --out build/coverage/selftest

# the CI test
ci:
	bash scripts/ci.sh

# every level from synthesis to GDS and views, then the sign-off command on
# each level and the project's own checks; the last line gives the verdicts
levels:
	$(MAKE) -f flow/flow.mk BLOCK=rcc_lane NUM_THREADS=$(NUM_THREADS) final gds abstract views
	$(MAKE) -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=$(NUM_THREADS) LANE_REBUILD=0 final gds

signoff: levels
	bash scripts/signoff.sh
