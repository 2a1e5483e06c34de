# rcc_lane route settings

# The lane is hardened, and the top's wires to its inputs end on the lane's
# gates, which no antenna check at the top sees: each input port and each
# gate that it drives gets a guard diode (flow/lib/guard_diodes.tcl).
set guard_input_ports 1
