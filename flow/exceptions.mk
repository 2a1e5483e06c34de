# False paths inside one clock, on the final flat netlists: make check-exceptions, make check-exceptions-selftest

TOP_NETLIST ?= build/pelmo_rcc/6_final.v
LANE_NETLIST ?= build/rcc_lane/6_final.v
EXCEPTIONS_OUT := build/checks/exceptions
CHECK_EXCEPTIONS = python3 scripts/check_exceptions.py --top-netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST)

.PHONY: check-exceptions check-exceptions-shift check-exceptions-func check-exceptions-selftest

check-exceptions: check-exceptions-shift check-exceptions-func

# the top's shift group against the lane groups, both ways
check-exceptions-shift:
	$(CHECK_EXCEPTIONS) --mode shift --out $(EXCEPTIONS_OUT)/shift \
	  --take-out 'set_false_path -from [get_clocks clk_shift] -to [get_clocks clk_shift_lane*]' \
	  --take-out 'set_false_path -from [get_clocks clk_shift_lane*] -to [get_clocks clk_shift]'

# scan_out, and the reset ports, which have no input delay in functional operation
check-exceptions-func:
	$(CHECK_EXCEPTIONS) --mode func --out $(EXCEPTIONS_OUT)/func \
	  --take-out 'set_false_path -to [get_ports scan_out*]' \
	  --take-out 'set_false_path -hold -from [get_ports rst_pixel_n]' \
	  --take-out 'set_false_path -hold -from [get_ports rst_fabric_n]'

check-exceptions-selftest:
	bash tests/cases/check-exceptions/selftest.sh $(EXCEPTIONS_OUT)-selftest
