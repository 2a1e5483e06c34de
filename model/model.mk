# Refit protocol models (rumur), run with: make -f model/model.mk model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= /var/cache/pelmo-rcc/model
THREADS ?= 2
LIMIT ?= 300
SET ?=

RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16

.PHONY: model messages messages-liveness pipeline-cpp2 pipeline-cpp3 variants

model: messages messages-liveness pipeline-cpp2 pipeline-cpp3

# The liveness pass costs as much again as the search, so it runs on one
# sampling lane and the two-lane run checks safety only.
messages:
	$(MAKE) -f $(MODEL_DIR)/model.mk run RUN=messages SOURCE=refit_messages SET="CHECK_PROGRESS=0 $(SET)"

messages-liveness:
	$(MAKE) -f $(MODEL_DIR)/model.mk run RUN=messages-liveness SOURCE=refit_messages SET="SAMPLE_LANES=1 $(SET)"

pipeline-cpp2:
	$(MAKE) -f $(MODEL_DIR)/model.mk run RUN=pipeline-cpp2 SOURCE=refit_pipeline SET="CPP=2 $(SET)"

pipeline-cpp3:
	$(MAKE) -f $(MODEL_DIR)/model.mk run RUN=pipeline-cpp3 SOURCE=refit_pipeline SET="CPP=3 $(SET)"

# Constants named in SET are replaced in a copy under BUILD. A name that is
# not a constant of the model stops the run, so a typo cannot pass.
.PHONY: run
run:
	@test -n "$(RUN)" -a -n "$(SOURCE)"
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v $(RUMUR) >/dev/null || { echo "rumur could not be installed"; exit 1; }
	@mkdir -p $(BUILD)
	cp $(MODEL_DIR)/$(SOURCE).m $(BUILD)/$(RUN).m
	@for pair in $(SET); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name : " $(BUILD)/$(RUN).m || { echo "no constant $$name in $(SOURCE).m"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $(BUILD)/$(RUN).m; \
	  echo "set $$name = $$value"; \
	done
	$(RUMUR) --threads $(THREADS) --colour off --output $(BUILD)/$(RUN).c $(BUILD)/$(RUN).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(RUN) $(BUILD)/$(RUN).c -lpthread
	@echo "checking $(RUN), log in $(BUILD)/$(RUN).log"
	@timeout $(LIMIT) $(BUILD)/$(RUN) > $(BUILD)/$(RUN).log 2>&1; status=$$?; \
	  grep -v '^	 thread [0-9]*:' $(BUILD)/$(RUN).log | grep -E 'states, |Status|error|failed|No error' ; \
	  if [ $$status -eq 124 ]; then echo "$(RUN): FAIL (over $(LIMIT) s)"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(RUN).log; then echo "$(RUN): FAIL"; exit 1; fi; \
	  echo "$(RUN): PASS"

# Bad variants: each must fail with its own message.
VARIANTS := \
  m-store-depth-1:refit_messages:STORE_DEPTH=1,CHECK_PROGRESS=0:superseded \
  m-ahb-bypass:refit_messages:AHB_BYPASS=1,CHECK_PROGRESS=0:ownership \
  m-ack-before-landing:refit_messages:ACK_BEFORE_LANDING=1,SAMPLE_LANES=1:OKAY.was.lost \
  m-force-jumps:refit_messages:FORCE_JUMPS=1,CHECK_PROGRESS=0:order \
  m-split-broadcast:refit_messages:SPLIT_BROADCAST=1,CHECK_PROGRESS=0:equal.copies \
  m-fabric-reset-drops-req:refit_messages:FABRIC_RESET_DROPS_REQ=1,CHECK_PROGRESS=0:did.not.expect \
  m-pixel-skips-req-low:refit_messages:PIXEL_SKIPS_REQ_LOW=1,CHECK_PROGRESS=0:did.not.expect \
  m-short-pixel-reset:refit_messages:SHORT_PIXEL_RESET=1,SAMPLE_LANES=1:can.go.idle \
  m-req-during-reset:refit_messages:REQ_DURING_RESET=1,SAMPLE_LANES=1:can.go.idle \
  p2-store-depth-0:refit_pipeline:CPP=2,STORE_DEPTH=0:newest.write \
  p3-store-depth-0:refit_pipeline:CPP=3,STORE_DEPTH=0:newest.write \
  p3-write-on-read-slot:refit_pipeline:CPP=3,EXTRA_DELAY=-1:read.and.write \
  p2-write-in-phase-0:refit_pipeline:CPP=2,EXTRA_DELAY=1:bank.port \
  p3-late-write:refit_pipeline:CPP=3,EXTRA_DELAY=3:latency \
  p2-lane3-skew:refit_pipeline:CPP=2,LANE3_SKEW=1:copies.equal

variants:
	@failed=0; for v in $(VARIANTS); do \
	  name=$$(echo $$v | cut -d: -f1); source=$$(echo $$v | cut -d: -f2); \
	  set=$$(echo $$v | cut -d: -f3 | tr , ' '); expect=$$(echo $$v | cut -d: -f4 | tr . ' '); \
	  if $(MAKE) -s -f $(MODEL_DIR)/model.mk run RUN=$$name SOURCE=$$source SET="$$set" >/dev/null 2>&1; then \
	    echo "$$name: passed, but must fail"; failed=1; \
	  elif grep -q "$$expect" $(BUILD)/$$name.log; then \
	    echo "$$name: fails as expected ($$expect)"; \
	  else \
	    echo "$$name: failed without '$$expect', see $(BUILD)/$$name.log"; failed=1; \
	  fi; \
	done; exit $$failed
