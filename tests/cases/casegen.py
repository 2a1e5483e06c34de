# Writes the small netlists and lumped SPEFs of the check cases into a build folder
import os

OUTPUTS = {"Q", "Y", "X", "L_HI", "L_LO"}


def flop(name, clock, data, out, reset="tie"):
    return (name, "sg13g2_dfrbpq_1", {"CLK": clock, "D": data, "RESET_B": reset, "Q": out})


def chain(prefix, cell, source, length):
    """length cells of one input A in a row, and the last net."""
    cells = []
    net = source
    for index in range(length):
        out = "%s_%d" % (prefix, index)
        cells.append(("%s%d" % (prefix, index), cell, {"A": net, "Y" if "inv" in cell else "X": out}))
        net = out
    return cells, net


def verilog(modules):
    lines = []
    for name, module in modules.items():
        ports = module["ports"]
        lines.append("module %s (%s);" % (name, ", ".join(port for port, _ in ports)))
        for port, direction in ports:
            lines.append("  %s %s;" % ("input" if direction == "I" else "output", port))
        port_names = {port for port, _ in ports}
        nets = sorted({net for _, _, pins in module["cells"] for net in pins.values()} - port_names)
        for net in nets:
            lines.append("  wire %s;" % net)
        for inst, cell, pins in module["cells"]:
            connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins.items())
            lines.append("  %s %s (%s);" % (cell, inst, connections))
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def spef(modules, name):
    module = modules[name]
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "%s"' % name, '*DATE "case"', '*VENDOR "case"',
             '*PROGRAM "casegen.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM",
             "*L_UNIT 1 HENRY", "", "*PORTS"]
    directions = dict(module["ports"])
    for port, direction in module["ports"]:
        lines.append("%s %s" % (port, direction))
    lines.append("")
    connections = {}
    for inst, cell, pins in module["cells"]:
        for pin, net in pins.items():
            if cell in modules:
                direction = "O" if dict(modules[cell]["ports"])[pin] == "O" else "I"
            else:
                direction = "O" if pin in OUTPUTS else "I"
            connections.setdefault(net, []).append("*I %s:%s %s" % (inst, pin, direction))
    for net in sorted(connections):
        nodes = [entry.split()[1:] for entry in connections[net]]
        if net in directions:
            nodes.insert(0, [net, "O" if directions[net] == "I" else "I"])
        lines.append("*D_NET %s 0.002" % net)
        lines.append("*CONN")
        if net in directions:
            lines.append("*P %s %s" % (net, directions[net]))
        lines.extend(connections[net])
        # a star of small resistors from the driver, with the cap on the driver
        driver = [node for node, direction in nodes if direction == "O"][0]
        lines.append("*CAP")
        lines.append("1 %s 0.002" % driver)
        lines.append("*RES")
        loads = [node for node, _ in nodes if node != driver]
        for index, node in enumerate(loads):
            lines.append("%d %s %s 0.01" % (index + 1, driver, node))
        lines.append("*END")
        lines.append("")
    return "\n".join(lines)


def write(folder, lane_modules, top_modules, lane, top):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "lane.v"), "w") as handle:
        handle.write(verilog(lane_modules))
    if top_modules:
        with open(os.path.join(folder, "top.v"), "w") as handle:
            handle.write(verilog(top_modules))
    for corner in ("slow", "fast"):
        with open(os.path.join(folder, "lane_%s.spef" % corner), "w") as handle:
            handle.write(spef(lane_modules, lane))
        if top_modules:
            everything = dict(lane_modules, **top_modules)
            with open(os.path.join(folder, "top_%s.spef" % corner), "w") as handle:
                handle.write(spef(everything, top))
