# Test targets of the project's own checks and benches, also usable as make -f tests/tests.mk TARGET

.PHONY: check-floorplan-selftest bench-cycles3

# the floorplan and scan check on placements and settings it must fail
check-floorplan-selftest:
	bash tests/cases/check_floorplan/run.sh

# Both levels' bench runs on the RTL built at CYCLES_PER_PIXEL 3, the slowest rate that
# the specification accepts. The package is copied into build/bench-cycles3 with that value.
BENCH_CYCLES_THREADS ?= 3

bench-cycles3:
	python3 tests/bench_cycles.py --cycles 3 --design design.json --design designs/rcc_lane.json \
	  --threads $(BENCH_CYCLES_THREADS)
