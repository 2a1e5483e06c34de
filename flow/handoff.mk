# Hand-off views and shift-mode reports of a finished build: make -f flow/handoff.mk handoff shift-reports

# BUILD is only read. OUT takes every result, so that another checkout's build
# can be handed off without writing into it.
BUILD ?= build
OUT ?= build
HANDOFF_THREADS ?= 2

ifeq ($(strip $(OUT)),)
$(error OUT is empty)
endif

.PHONY: handoff handoff-rcc_lane handoff-pelmo_rcc shift-reports

# views, netlist, parasitics and constraints of each level, and a manifest
handoff: handoff-rcc_lane handoff-pelmo_rcc

handoff-rcc_lane handoff-pelmo_rcc: handoff-%:
	tclsh flow/handoff.tcl $* $(BUILD) $(OUT)/handoff $(HANDOFF_THREADS)

# shift and capture timing of both levels, flat, and the paths between shift groups
SHIFT_LEVELS ?= rcc_lane,pelmo_rcc

shift-reports:
	rm -rf $(OUT)/reports/shift
	python3 scripts/sta_checks.py shift --report-only --threads $(HANDOFF_THREADS) --levels $(SHIFT_LEVELS) \
	  --out $(OUT)/reports --lane-netlist $(BUILD)/rcc_lane/6_final.v --top-netlist $(BUILD)/pelmo_rcc/6_final.v \
	  --lane-spef "$(BUILD)/rcc_lane/6_final_{corner}.spef" --top-spef "$(BUILD)/pelmo_rcc/6_final_{corner}.spef" \
	  --lane-views "$(BUILD)/rcc_lane/rcc_lane_{corner}.lib"
