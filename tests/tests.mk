# Test targets of the project's own checks and benches, also usable as make -f tests/tests.mk TARGET

.PHONY: check-floorplan-selftest

# the floorplan and scan check on placements and settings it must fail
check-floorplan-selftest:
	bash tests/cases/check_floorplan/run.sh
