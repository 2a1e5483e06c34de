# pelmo-rcc: make ci (the CI test), make model, make coverage, make lane-place, make top-place, make signoff

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 8
SIGNOFF_OUT := build/signoff

.PHONY: ci model coverage coverage-selftest signoff levels bench early check-floorplan checks checks-selftest \
  check-scan check-reset check-flat check-outline check-stagger check-hold-area check-port-clocks check-ir ir-reports tap-currents-selftest \
  checks-selftest-sim checks-selftest-sta checks-selftest-ir check-ahb-split check-antenna check-antenna-lane \
  check-antenna-top checks-selftest-antenna check-cut-drc check-cut-drc-lane check-cut-drc-top checks-selftest-cut-drc \
  check-guard-diodes check-guard-diodes-lane check-guard-diodes-top checks-selftest-guard-diodes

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

# The project's own checks of the built levels, reports in build/checks
checks: check-outline check-hold-area check-port-clocks check-stagger check-flat check-ir check-reset check-scan check-exceptions \
  check-antenna check-cut-drc check-guard-diodes

# every check on inputs it must fail
checks-selftest: checks-selftest-sim checks-selftest-sta checks-selftest-ir check-exceptions-selftest checks-selftest-antenna \
  checks-selftest-cut-drc checks-selftest-guard-diodes

# Antenna rule on each level's GDS with the inner metal and gates of its SRAMs and blocks,
# a driver or diode counted only from the metal that joins it (scripts/antenna_strict.py).
# The top's flattened layout takes hours.
ANTENNA_OUT := build/checks/antenna
check-antenna: check-antenna-lane check-antenna-top

check-antenna-lane:
	python3 scripts/antenna_strict.py --gds build/rcc_lane/6_final.gds --top rcc_lane --out $(ANTENNA_OUT)/rcc_lane

check-antenna-top:
	python3 scripts/antenna_strict.py --gds build/pelmo_rcc/6_final.gds --top pelmo_rcc --out $(ANTENNA_OUT)/pelmo_rcc

checks-selftest-antenna:
	bash tests/cases/antenna/run.sh

# The kit's ihp-sg13g2.drc and sg13g2_maximal.drc on cuts of each level's merged GDS around its
# SRAMs (lane) and lanes (top), where the two levels' metal and fill meet (scripts/cut_drc.py).
CUT_DRC_OUT := build/checks/cut_drc
CUT_DRC_THREADS ?= 4
check-cut-drc: check-cut-drc-lane check-cut-drc-top

check-cut-drc-lane:
	python3 scripts/cut_drc.py --gds build/rcc_lane/6_final.gds --top rcc_lane \
	  --block RM_IHPSG13_1P_1024x64_c2_bm_bist --block RM_IHPSG13_2P_1024x32_c2_bm_bist \
	  --out $(CUT_DRC_OUT)/rcc_lane --threads $(CUT_DRC_THREADS)

check-cut-drc-top:
	python3 scripts/cut_drc.py --gds build/pelmo_rcc/6_final.gds --top pelmo_rcc --block rcc_lane \
	  --out $(CUT_DRC_OUT)/pelmo_rcc --threads $(CUT_DRC_THREADS)

checks-selftest-cut-drc:
	bash tests/cases/cut_drc/run.sh

# Each guard diode beside the place it guards, on the same net, in each level's final database:
# the flow's own check (flow/lib/guard_diodes.tcl) run outside the flow.
GUARD_OUT := build/checks/guard_diodes
check-guard-diodes: check-guard-diodes-lane check-guard-diodes-top

check-guard-diodes-lane check-guard-diodes-top: check-guard-diodes-%:
	GUARD_ODB=build/$(if $(filter lane,$*),rcc_lane,pelmo_rcc)/6_final.odb \
	  GUARD_REPORT=$(GUARD_OUT)/$(if $(filter lane,$*),rcc_lane,pelmo_rcc).txt \
	  openroad -no_init -exit flow/lib/guard_check.tcl

checks-selftest-guard-diodes:
	bash tests/cases/guard_diodes/run.sh

# gate-level simulation of the final netlists
LANE_NETLIST ?= build/rcc_lane/6_final.v
TOP_NETLIST ?= build/pelmo_rcc/6_final.v
LANE_CHAINS ?= build/rcc_lane/3_1_gpl_chains.txt
TOP_CHAINS ?= build/pelmo_rcc/3_1_gpl_chains.txt
CHECK_OUT := build/checks

check-scan:
	python3 scripts/check_scan_shift.py --netlist $(LANE_NETLIST) --top rcc_lane --clock clk \
	  --set test_mode=1 --set scan_en=1 --set rst_n=1 \
	  --chains rcc_lane=$(LANE_CHAINS) --work $(CHECK_OUT)/scan_lane
	python3 scripts/check_scan_shift.py --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --top pelmo_rcc --clock clk_shift \
	  --set test_mode=1 --set scan_en=1 --set rst_pixel_n=1 --set rst_fabric_n=1 \
	  --chains pelmo_rcc=$(TOP_CHAINS) --chains rcc_lane=$(LANE_CHAINS) --work $(CHECK_OUT)/scan_chip

# Both resets stay low for 20 clk_pixel and 10 clk_fabric cycles and rise off the clock
# edges. Sampling starts 16 clk_fabric cycles after the later release, when the bus may be used.
check-reset:
	python3 scripts/check_reset.py --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --top pelmo_rcc \
	  --clock clk_pixel=10 --clock clk_fabric=20 --reset rst_pixel_n=203 --reset rst_fabric_n=207 \
	  --set ahb_hready=1 --set res_ready=1 --set sum_ready=1 \
	  --data res_data=res_valid --data sum_data=sum_valid --data ahb_hrdata=none \
	  --settle 320 --observe 2000 --work $(CHECK_OUT)/reset

checks-selftest-sim:
	bash tests/selftest_sim.sh

# The AHB slave with rst_pixel_n or rst_fabric_n falling next to every clk_fabric edge of an
# access, the decisions of that edge split at random between its flops, and each command
# executed in the pixel domain compared with the access (tb/ahb_reset_split_tb.sv)
SPLIT_SLAVE ?= rtl/rcc_ahb_slave.sv
SPLIT_OUT ?= build/checks/ahb_split
SPLIT_STOP ?= 1
SPLIT_DEFINES ?=

check-ahb-split:
	mkdir -p $(SPLIT_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 \
	  --Mdir $(SPLIT_OUT)/obj --top-module ahb_reset_split_tb -o split_tb $(SPLIT_DEFINES) \
	  rtl/rcc_sync.sv rtl/rcc_fabric_reset.sv $(SPLIT_SLAVE) tb/ahb_reset_split_tb.sv > $(SPLIT_OUT)/build.log 2>&1 \
	  || { grep -m 3 "%Error" $(SPLIT_OUT)/build.log; exit 1; }
	for seed in 1 2 3 4; do \
	  $(SPLIT_OUT)/obj/split_tb +seed=$$seed +stop_after=$(SPLIT_STOP) > $(SPLIT_OUT)/seed$$seed.log 2>&1; \
	  grep -m 1 "^SPLIT FAIL .* (at " $(SPLIT_OUT)/seed$$seed.log; \
	  grep -E "^(split:|SPLIT)" $(SPLIT_OUT)/seed$$seed.log | tail -n 4; \
	  grep -q "^SPLIT PASS$$" $(SPLIT_OUT)/seed$$seed.log || exit 1; \
	done

# timing and physical figures; CHECK_OPTIONS points them elsewhere, for example
# at placed data with --estimate
CHECK_OPTIONS ?=
STA_CHECKS := python3 scripts/sta_checks.py --out build/checks $(CHECK_OPTIONS)

check-flat:
	$(STA_CHECKS) flat

check-outline:
	$(STA_CHECKS) outline

check-stagger:
	$(STA_CHECKS) stagger

check-hold-area:
	$(STA_CHECKS) hold-area

check-port-clocks:
	$(STA_CHECKS) port-clocks

checks-selftest-sta:
	bash tests/cases/run_sta_cases.sh

# static IR drop of the lane and the top, both workloads
IR_THREADS ?= 2
IR_OUT := build/checks/ir

check-ir:
	@mkdir -p $(IR_OUT)
	openroad -python -no_init -exit scripts/check_ir.py --threads $(IR_THREADS) --out $(IR_OUT) 2>&1 | tee $(IR_OUT)/check_ir.log

# After check-ir: the drop by layer and the power by class of the shift
# workload (the functional power comes from sign-off's table, which has no
# classes), and each supply tap's current in both workloads.
ir-reports:
	python3 scripts/ir_split.py --ir $(IR_OUT) --workloads shift --threads $(IR_THREADS)
	python3 scripts/tap_currents.py --ir $(IR_OUT) --threads $(IR_THREADS)

# The tap sums on a tap list with one square moved off its strap must fail.
tap-currents-selftest:
	@if python3 scripts/tap_currents.py --ir $(IR_OUT) --reuse --taps-dir tests/cases/tap_currents > $(IR_OUT)/taps_selftest.log 2>&1; then \
	  echo "tap-currents-selftest: FAIL, the moved tap was not found"; exit 1; \
	elif grep -q "the taps carry" $(IR_OUT)/taps_selftest.log; then \
	  echo "tap-currents-selftest: pass, the moved tap fails the sum"; \
	else \
	  echo "tap-currents-selftest: FAIL, the script failed for another reason:"; tail -n 3 $(IR_OUT)/taps_selftest.log; exit 1; \
	fi

# Each case must make the check fail with its own status and message, else the selftest fails.
IR_SELFTEST_LANE_ODB ?= build/rcc_lane/3_place.odb
IR_SELFTEST_TOP_ODB ?= build/pelmo_rcc/2_floorplan.odb
IR_SELFTEST_OUT := build/checks/ir-selftest
IR_CASES := tests/cases/check_ir

define expect_ir_failure
	@mkdir -p $(IR_SELFTEST_OUT)/$(1)
	@openroad -python -no_init -exit scripts/check_ir.py --threads $(IR_THREADS) --out $(IR_SELFTEST_OUT)/$(1) $(4) \
	  > $(IR_SELFTEST_OUT)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq $(2) ] && grep -q "$(3)" $(IR_SELFTEST_OUT)/$(1).log; then \
	  echo "checks-selftest-ir: $(1) failed as it should (exit $$status)"; \
	else \
	  echo "checks-selftest-ir: $(1) gave exit $$status, expected $(2) with '$(3)'; see $(IR_SELFTEST_OUT)/$(1).log"; exit 1; \
	fi
endef

checks-selftest-ir:
	$(call expect_ir_failure,tight_limit,1,^IR FAIL: VDD,--levels rcc_lane --workloads shift --limit-pct 0.05 --lane-odb $(IR_SELFTEST_LANE_ODB) --lane-spef '')
	$(call expect_ir_failure,foreign_instances,2,are not in the layout,--levels rcc_lane --workloads functional --lane-odb $(IR_SELFTEST_LANE_ODB) --lane-spef '' --lane-functional $(IR_CASES)/foreign_instances.tsv)
	$(call expect_ir_failure,taps_off_strap,2,lies on no TopMetal2 wire of VDD,--levels pelmo_rcc --top-odb $(IR_SELFTEST_TOP_ODB) --taps $(IR_CASES)/taps_off_strap.csv)
	$(call expect_ir_failure,kit_lef_no_resistance,2,gives no resistance for routing layer Metal1,--levels rcc_lane --workloads shift --lane-odb $(IR_SELFTEST_LANE_ODB) --lane-spef '' --kit-lef $(IR_CASES)/kit_lef_no_resistance.lef)

# the CI test
ci:
	bash scripts/ci.sh

# every level from synthesis to GDS and views
levels:
	$(MAKE) -f flow/flow.mk BLOCK=rcc_lane NUM_THREADS=$(NUM_THREADS) final gds abstract views
	$(MAKE) -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=$(NUM_THREADS) LANE_REBUILD=0 final gds

# both levels built and signed off, the lane's sign-off beside the top's
# build, then the project's own checks; the last lines give the verdicts
signoff:
	NUM_THREADS=$(NUM_THREADS) bash scripts/signoff.sh

# hand-off views and shift-mode reports of both levels
include flow/handoff.mk

# self-tests of the floorplan check and the CYCLES_PER_PIXEL 3 bench
include tests/tests.mk

# proof of the false paths inside one clock, and its self-test
include flow/exceptions.mk
