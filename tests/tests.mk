# Test targets of the project's own checks and benches, also usable as make -f tests/tests.mk TARGET

.PHONY: check-floorplan-selftest bench-cycles3 bench-selftest

# the floorplan and scan check on placements and settings it must fail
check-floorplan-selftest:
	bash tests/cases/check_floorplan/run.sh

# Both levels' bench runs on the RTL built at CYCLES_PER_PIXEL 3, the slowest rate that
# the specification accepts. The package is copied into build/bench-cycles3 with that value.
BENCH_CYCLES_THREADS ?= 3

bench-cycles3:
	python3 tests/bench_cycles.py --cycles 3 --design design.json --design designs/rcc_lane.json \
	  --threads $(BENCH_CYCLES_THREADS)

# The refit throughput run on the compare stage from before only a tile's last result waited
# for the sampler. It must fail, and every failure it prints must be one of throughput.
BENCH_SELFTEST_OUT := build/bench-selftest
BENCH_SELFTEST_RUN := $(BENCH_SELFTEST_OUT)/runs/test=refit_throughput,max_errors=20.log

bench-selftest:
	@if python3 tests/bench_cycles.py --cycles 2 --threads $(BENCH_CYCLES_THREADS) --out $(BENCH_SELFTEST_OUT) \
	    --substitute rtl/rcc_compare.sv=tests/cases/bench/rcc_compare_sampler_stall.sv \
	    --run "+test=refit_throughput +max_errors=20" > $(BENCH_SELFTEST_OUT).log 2>&1; then \
	  echo "bench-selftest: FAIL, refit_throughput passed on the stalling compare stage"; exit 1; \
	elif grep -q "BENCH FAIL refit throughput" "$(BENCH_SELFTEST_RUN)" \
	    && ! grep "BENCH FAIL" "$(BENCH_SELFTEST_RUN)" | grep -qv "BENCH FAIL refit throughput"; then \
	  grep -h "BENCH FAIL" "$(BENCH_SELFTEST_RUN)"; \
	  echo "bench-selftest: refit_throughput failed on throughput alone, as it should"; \
	else \
	  echo "bench-selftest: FAIL, the run failed for another reason; see $(BENCH_SELFTEST_OUT).log"; \
	  tail -n 3 $(BENCH_SELFTEST_OUT).log; exit 1; \
	fi
