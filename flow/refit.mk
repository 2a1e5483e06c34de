# Refit engine: make refit-equiv, make refit-equiv-selftest, make refit-timing

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

REFIT_ENGINE ?= rtl/rcc_refit_engine.sv
REFIT_MULTIPLIER ?= rtl/rcc_refit_multiplier.sv
REFIT_CASES := tests/cases/refit_equiv
REFIT_OUT ?= build/refit_equiv
REFIT_YOSYS := nice -n 10 yosys -q -c scripts/refit_equiv.tcl
export REFIT_ENGINE REFIT_MULTIPLIER REFIT_CASES REFIT_OUT

.PHONY: refit-equiv refit-equiv-multiplier refit-equiv-engine refit-equiv-selftest refit-timing

# equivalence with the frozen reference
refit-equiv: refit-equiv-multiplier
	$(MAKE) -f flow/refit.mk refit-equiv-engine

# The 512 weights are proven in three parts side by side.
refit-equiv-multiplier:
	@mkdir -p $(REFIT_OUT)
	@status=0; pids=""; \
	for part in "0 170" "171 341" "342 511"; do \
	  REFIT_STAGE=multiplier REFIT_WEIGHTS="$$part" $(REFIT_YOSYS) -l $(REFIT_OUT)/multiplier_$${part%% *}.log > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^refit-equiv:\|ERROR" $(REFIT_OUT)/multiplier_*.log; \
	if [ $$status -ne 0 ]; then echo "refit-equiv: FAIL, $(REFIT_MULTIPLIER) differs from its specification"; exit 1; fi

refit-equiv-engine:
	@mkdir -p $(REFIT_OUT)
	@REFIT_STAGE=engine $(REFIT_YOSYS) -l $(REFIT_OUT)/engine.log > /dev/null 2>&1 \
	  || { grep -h "ERROR" $(REFIT_OUT)/engine.log; echo "refit-equiv: FAIL, $(REFIT_ENGINE) differs from the frozen reference"; exit 1; }
	@grep -h "^refit-equiv:" $(REFIT_OUT)/engine.log

# Each deliberately wrong module must fail its stage with the stage's own message.
REFIT_SELFTEST_OUT := build/refit_equiv/selftest

define expect_refit_failure
	@$(MAKE) -s -f flow/refit.mk $(1) $(2) REFIT_OUT=$(REFIT_SELFTEST_OUT)/$(1) > $(REFIT_SELFTEST_OUT)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(REFIT_SELFTEST_OUT)/$(1).log; then \
	  echo "refit-equiv-selftest: $(1) failed on its wrong module as it should"; grep -h "$(3)" $(REFIT_SELFTEST_OUT)/$(1).log; \
	else \
	  echo "refit-equiv-selftest: $(1) gave exit $$status without '$(3)'; see $(REFIT_SELFTEST_OUT)/$(1).log"; exit 1; \
	fi
endef

refit-equiv-selftest:
	@mkdir -p $(REFIT_SELFTEST_OUT)
	$(call expect_refit_failure,refit-equiv-multiplier,REFIT_MULTIPLIER=$(REFIT_CASES)/rcc_refit_multiplier_wrong.sv,proof did fail)
	$(call expect_refit_failure,refit-equiv-engine,REFIT_ENGINE=$(REFIT_CASES)/rcc_refit_engine_wrong.sv,unproven \$$equiv cells)

# synthesis-level setup estimate of the engine alone: the netlist as synthesis leaves it,
# with no wire load and with 5 fF a net, and after the flow's buffer removal and repair
REFIT_TIMING_OUT ?= build/refit_timing
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

refit-timing:
	@mkdir -p $(REFIT_TIMING_OUT)
	REFIT_OUT=$(REFIT_TIMING_OUT) PLATFORM_DIR=$(PLATFORM_DIR) REFIT_RTL="rtl/rcc_pkg.sv $(REFIT_MULTIPLIER) $(REFIT_ENGINE)" \
	  nice -n 10 yosys -q -l $(REFIT_TIMING_OUT)/synth.log -c scripts/refit_timing_synth.tcl > /dev/null
	@grep "Chip area" $(REFIT_TIMING_OUT)/stat.txt
	@for load in 0 0.005; do \
	  REFIT_OUT=$(REFIT_TIMING_OUT) PLATFORM_DIR=$(PLATFORM_DIR) REFIT_WIRE_LOAD=$$load \
	    sta -no_init -exit scripts/refit_timing_sta.tcl > $(REFIT_TIMING_OUT)/sta_$$load.log 2>&1 || exit 1; \
	  [ $$(grep -c "^refit-timing: .* slack" $(REFIT_TIMING_OUT)/sta_$$load.log) -eq 2 ] \
	    || { echo "refit-timing: no slack in $(REFIT_TIMING_OUT)/sta_$$load.log"; exit 1; }; \
	  grep "^refit-timing:" $(REFIT_TIMING_OUT)/sta_$$load.log; \
	done
	@REFIT_OUT=$(REFIT_TIMING_OUT) PLATFORM_DIR=$(PLATFORM_DIR) REFIT_WIRE_LOAD=0.005 \
	  nice -n 10 openroad -no_init -exit scripts/refit_timing_repair.tcl > $(REFIT_TIMING_OUT)/repair.log 2>&1
	@[ $$(grep -c "^refit-timing: .* slack" $(REFIT_TIMING_OUT)/repair.log) -eq 2 ] \
	  || { echo "refit-timing: no slack in $(REFIT_TIMING_OUT)/repair.log"; exit 1; }
	@grep "^refit-timing:" $(REFIT_TIMING_OUT)/repair.log
