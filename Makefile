# pelmo-rcc: make ci (the CI test), make model, make lane-place, make top-place, make signoff

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: ci model signoff bench early check-floorplan

# flow stages: lane-synth, lane-gpl, lane-place, top-place and the rest
lane-% top-%:
	$(MAKE) -f flow/flow.mk NUM_THREADS=$(NUM_THREADS) $@

synth floorplan pdn gpl place abstract image:
	$(MAKE) -f flow/flow.mk NUM_THREADS=$(NUM_THREADS) $@

# refit protocol models, outside CI
model:
	$(MAKE) -f model/model.mk model

# the CI test
ci:
	bash scripts/ci.sh

# full sign-off of every level, outside CI
signoff:
	bash scripts/signoff_all.sh
