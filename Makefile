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

# Full sign-off of every level needs routed databases and GDS, which the flow
# does not make yet, so the target stops rather than judge a partial build.
signoff:
	@echo "make signoff: the flow ends at placement; clock tree, routing, GDS and views are not scripted yet"
	@exit 1
