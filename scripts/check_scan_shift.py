#!/usr/bin/env python3
# Scan shift through every chain of a gate netlist, in Icarus with the kit's cell models
import argparse
import os
import sys
import time

import gatesim
from gatesim import CannotRun

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
# A chain may end in an AND with the test-mode port, which the shift holds at 1.
AND_GATES = ("sg13g2_and2_",)


class ChainError(Exception):
    pass


class Walker:
    """Follows SCD links from a scan input through buffers, scan flops and child blocks."""

    def __init__(self, design, scan_in, scan_out, gate_port=None):
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.gate_port = gate_port
        self.memo = {}

    def gate_nets(self, module):
        """The gate port's net and every net that buffers copy it to."""
        key = ("gate", module.name)
        if key not in self.memo:
            names = set()
            frontier = [self.gate_port]
            while frontier:
                net = frontier.pop()
                if net in names:
                    continue
                names.add(net)
                frontier.extend(module.aliases.get(net, []))
                for instance, pin in module.sinks.get(net, []):
                    if instance.cell.startswith(BUFFERS) and instance.pins.get("X") is not None:
                        frontier.append(instance.pins["X"])
            self.memo[key] = names
        return self.memo[key]

    def gated_by_port(self, module, instance, pin):
        """True for an AND whose other inputs all sit on the gate port's net or its buffered copies."""
        if self.gate_port is None or module.directions.get(self.gate_port) != "input":
            return False
        others = [net for name, net in instance.pins.items() if name not in (pin, "X")]
        names = self.gate_nets(module)
        return bool(others) and all(net in names for net in others)

    def terminals(self, module, net):
        found = []
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current.split("[")[0] == self.scan_out and module.directions.get(self.scan_out) == "output":
                found.append(("port", current, parity))
            for target in module.aliases.get(current, []):
                if target not in seen:
                    seen.add(target)
                    frontier.append((target, parity))
            for instance, pin in module.sinks.get(current, []):
                child = self.design.modules.get(instance.cell)
                if child is not None:
                    if pin.split("[")[0] == self.scan_in:
                        found.append(("child", (instance, pin), parity))
                    continue
                if pin == "SCD":
                    found.append(("flop", instance, parity))
                    continue
                flip = 1 if instance.cell.startswith(INVERTERS) else 0
                gated = instance.cell.startswith(AND_GATES) and self.gated_by_port(module, instance, pin)
                if flip or gated or instance.cell.startswith(BUFFERS):
                    output = instance.pins.get("Y" if flip else "X")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, parity ^ flip))
        return found

    def walk(self, module_name, start):
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.design.module(module_name)
        flops = []
        parity = 0
        net = start
        visited = set()
        while True:
            found = self.terminals(module, net)
            if not found:
                raise ChainError("%s chain from %s breaks after %d flops at net %s" % (
                    module_name, start, len(flops), net))
            if len(found) > 1:
                names = [describe(item) for item in found[:3]]
                raise ChainError("%s chain from %s forks after %d flops at net %s into %s" % (
                    module_name, start, len(flops), net, ", ".join(names)))
            kind, item, offset = found[0]
            parity ^= offset
            if kind == "port":
                result = (flops, parity, item)
                self.memo[key] = result
                return result
            if kind == "flop":
                if item.name in visited:
                    raise ChainError("%s chain from %s loops back to %s" % (module_name, start, item.name))
                visited.add(item.name)
                flops.append(item.name)
                net = item.pins.get("Q")
                if net is None:
                    raise ChainError("%s scan flop %s has no Q connection" % (module_name, item.name))
                continue
            instance, pin = item
            child_flops, child_parity, child_end = self.walk(instance.cell, pin)
            flops.extend("%s/%s" % (instance.name, name) for name in child_flops)
            parity ^= child_parity
            net = instance.pins.get(child_end)
            if net is None:
                raise ChainError("%s: %s of %s is not connected" % (module_name, child_end, instance.name))


def describe(item):
    kind, value, _ = item
    if kind == "port":
        return "port " + value
    if kind == "flop":
        return "flop " + value.name
    return "%s of %s" % (value[1], value[0].name)


def bit_index(name):
    if name.endswith("]"):
        return int(name[name.rindex("[") + 1:-1])
    return 0


def scan_flops(design, module_name, prefix=""):
    names = []
    module = design.module(module_name)
    for instance in module.instances:
        child = design.modules.get(instance.cell)
        if child is not None:
            names.extend(scan_flops(design, child.name, prefix + instance.name + "/"))
        elif "SCD" in instance.pins:
            names.append(prefix + instance.name)
    return names


def read_chains_file(path):
    if not os.path.isfile(path):
        raise CannotRun("chains file %s not found" % path)
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 7 or fields[0] != "chain" or not fields[4].isdigit():
                raise CannotRun("%s: cannot read line %r" % (path, line.strip()))
            chains.append({
                "in": fields[2],
                "out": fields[3],
                "length": int(fields[4]),
                "first": fields[5].replace("\\", ""),
                "last": fields[6].replace("\\", ""),
            })
    if not chains:
        raise CannotRun("%s holds no chain" % path)
    return chains


def bench_text(module, bench_name, clock, settings, chains, window, period):
    lines = ["// Generated by scripts/check_scan_shift.py", "`timescale 1ns/1ps", "", "module %s;" % bench_name]
    for port in module.ports("input"):
        width = module.width(port)
        value = settings.get(port, 0)
        lines.append("  reg [%d:0] %s = %d'd%d;" % (width - 1, gatesim.verilog_name(port), width, value))
    for port in module.ports("output"):
        lines.append("  wire [%d:0] %s;" % (module.width(port) - 1, gatesim.verilog_name(port)))
    connections = ",\n".join("    .%s(%s)" % (gatesim.verilog_name(p), gatesim.verilog_name(p)) for p in module.port_order)
    lines += ["", "  %s dut (\n%s\n  );" % (gatesim.verilog_name(module.name), connections), ""]

    longest = max(chain["length"] for chain in chains)
    cycles = longest + window
    count = len(chains)
    lines += [
        "  localparam CYCLES = %d;" % cycles,
        "  reg [31:0] lfsr [0:%d];" % (count - 1),
        "  reg       sent [0:%d][0:CYCLES-1];" % (count - 1),
        "  integer   compared [0:%d];" % (count - 1),
        "  integer   wrong [0:%d];" % (count - 1),
        "  integer   first_wrong [0:%d];" % (count - 1),
        "  integer   cycle;",
        "  integer   chain;",
        "  reg       expected;",
        "  reg       seen;",
        "",
        "  initial begin",
    ]
    for index in range(count):
        lines.append("    lfsr[%d] = 32'h%08x;" % (index, (0x9E3779B9 * (index + 1)) & 0xFFFFFFFF | 1))
        lines.append("    compared[%d] = 0;" % index)
        lines.append("    wrong[%d] = 0;" % index)
        lines.append("    first_wrong[%d] = -1;" % index)
    half = period / 2.0
    lines += [
        "    %s = 1'b0;" % clock,
        "    #%g;" % half,
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      #1;",
    ]

    # drive scan_in ahead of edge `cycle`, read scan_out just before it
    for index, chain in enumerate(chains):
        lines += [
            "      lfsr[%d] = {lfsr[%d][30:0], lfsr[%d][31] ^ lfsr[%d][21] ^ lfsr[%d][1] ^ lfsr[%d][0]};" % ((index,) * 6),
            "      sent[%d][cycle] = lfsr[%d][0];" % (index, index),
            "      %s = lfsr[%d][0];" % (chain["in"], index),
        ]
    lines.append("      #%g;" % (half - 2))
    for index, chain in enumerate(chains):
        length = chain["length"]
        lines += [
            "      if (cycle >= %d) begin" % length,
            "        expected = sent[%d][cycle - %d] ^ 1'b%d;" % (index, length, chain["parity"]),
            "        seen = %s;" % chain["out"],
            "        compared[%d] = compared[%d] + 1;" % (index, index),
            "        if (seen !== expected) begin",
            "          wrong[%d] = wrong[%d] + 1;" % (index, index),
            "          if (first_wrong[%d] < 0) first_wrong[%d] = cycle;" % (index, index),
            "        end",
            "      end",
        ]
    lines += [
        "      #1;",
        "      %s = 1'b1;" % clock,
        "      #%g;" % half,
        "      %s = 1'b0;" % clock,
        "      #%g;" % half,
        "    end",
    ]
    for index, chain in enumerate(chains):
        lines.append('    $display("SHIFT %d %s %s compared %%0d wrong %%0d first %%0d", compared[%d], wrong[%d], first_wrong[%d]);'
                     % (index, chain["in"], chain["out"], index, index, index))
    lines += ['    $display("SHIFT DONE %0d cycles", CYCLES);', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="scan shift check on a gate netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="port that clocks the shift")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE", help="held input value")
    parser.add_argument("--chains", action="append", default=[], metavar="MODULE=FILE", help="chain report of the flow")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--gate-port", default="test_mode",
                        help="input that may gate a chain's end through an AND; it must be held at 1 with --set")
    parser.add_argument("--max-length", type=int, default=3000)
    parser.add_argument("--window", type=int, default=256, help="bits compared on the longest chain")
    parser.add_argument("--period", type=float, default=20.0, help="shift clock period in ns")
    parser.add_argument("--work", required=True, help="folder for the bench and logs")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    misses = []

    start = time.time()
    design = gatesim.Design(args.netlist)
    top = design.module(args.top)
    cells = design.cells(args.top)
    print("netlist: %s, %d leaf cells under %s (%.1f s to read)" % (
        " ".join(args.netlist), sum(cells.values()), args.top, time.time() - start))
    for name in (args.clock, args.scan_in):
        if top.directions.get(name) != "input":
            raise CannotRun("%s has no input %s" % (args.top, name))
    if top.directions.get(args.scan_out) != "output":
        raise CannotRun("%s has no output %s" % (args.top, args.scan_out))

    settings = {}
    for item in args.set:
        name, _, value = item.partition("=")
        if top.directions.get(name) != "input" or not value.isdigit():
            raise CannotRun("--set %s does not name an input of %s with a value" % (item, args.top))
        settings[name] = int(value)

    # structure
    if settings.get(args.gate_port, 1) != 1:
        raise CannotRun("--gate-port %s is held at %d, so a gated chain cannot shift" % (args.gate_port, settings[args.gate_port]))
    walker = Walker(design, args.scan_in, args.scan_out, args.gate_port)
    chains = []
    for bit in sorted(top.bits(args.scan_in), key=bit_index):
        try:
            flops, parity, end = walker.walk(args.top, bit)
        except ChainError as error:
            print("chain %s: %s" % (bit, error))
            misses.append(bit)
            continue
        chain = {"in": bit, "out": end, "length": len(flops), "parity": parity, "flops": flops}
        chains.append(chain)
        expected_out = args.scan_out + bit[len(args.scan_in):]
        if end != expected_out:
            print("chain %s ends at %s, not %s" % (bit, end, expected_out))
            misses.append(bit)
        if len(flops) > args.max_length:
            print("chain %s holds %d flops, over %d" % (bit, len(flops), args.max_length))
            misses.append(bit)
        if parity:
            print("chain %s inverts between %s and %s" % (bit, bit, end))

    all_flops = scan_flops(design, args.top)
    on_chains = set()
    for chain in chains:
        on_chains.update(chain["flops"])
    off_chains = [name for name in all_flops if name not in on_chains]
    print("scan flops: %d in the netlist, %d on the walked chains" % (len(all_flops), len(on_chains)))
    if off_chains and not misses:
        print("scan flops on no chain: %d, first %s" % (len(off_chains), off_chains[0]))
        misses.append("coverage")

    # flow's chain reports
    for item in args.chains:
        module_name, _, path = item.partition("=")
        for entry in read_chains_file(path):
            label = "%s %s" % (module_name, entry["in"])
            try:
                flops, _, end = walker.walk(module_name, entry["in"])
            except ChainError as error:
                print("chain report %s: %s" % (label, error))
                misses.append(label)
                continue
            found = (len(flops), flops[0] if flops else "", flops[-1] if flops else "", end)
            wanted = (entry["length"], entry["first"], entry["last"], entry["out"])
            if found != wanted:
                print("chain report %s: netlist has %d flops %s .. %s to %s, report %d flops %s .. %s to %s" % (
                    (label,) + found + wanted))
                misses.append(label)

    print("%-12s %-12s %8s %7s  %s" % ("scan_in", "scan_out", "flops", "parity", "first .. last flop"))
    for chain in chains:
        flops = chain["flops"]
        print("%-12s %-12s %8d %7d  %s .. %s" % (chain["in"], chain["out"], chain["length"], chain["parity"],
                                                  flops[0] if flops else "-", flops[-1] if flops else "-"))
    if not chains:
        print("scan shift: no chain could be walked")
        return 1

    # simulation
    bench_name = "scan_shift_bench"
    bench = os.path.join(args.work, bench_name + ".v")
    with open(bench, "w") as handle:
        handle.write(bench_text(top, bench_name, args.clock, settings, chains, args.window, args.period))
    output, compile_seconds, run_seconds = gatesim.run_icarus(bench, bench_name, args.netlist, args.work, "scan_shift")
    results = {}
    done = None
    for line in output.splitlines():
        fields = line.split()
        if len(fields) >= 9 and fields[0] == "SHIFT" and fields[1].isdigit():
            results[int(fields[1])] = (int(fields[5]), int(fields[7]), int(fields[9]))
        elif len(fields) >= 3 and fields[:2] == ["SHIFT", "DONE"]:
            done = int(fields[2])
    if done is None or len(results) != len(chains):
        raise CannotRun("the bench printed %d of %d chain results" % (len(results), len(chains)))

    print("shift: %d cycles of %g ns on %s, Icarus compile %.0f s, run %.0f s" % (
        done, args.period, args.clock, compile_seconds, run_seconds))
    print("%-12s %-12s %8s %9s %7s  %s" % ("scan_in", "scan_out", "flops", "compared", "wrong", "result"))
    for index, chain in enumerate(chains):
        compared, wrong, first = results[index]
        good = compared > 0 and wrong == 0
        note = "ok" if good else "MISS (first wrong bit at cycle %d)" % first if wrong else "MISS (nothing compared)"
        print("%-12s %-12s %8d %9d %7d  %s" % (chain["in"], chain["out"], chain["length"], compared, wrong, note))
        if not good:
            misses.append(chain["in"])

    if misses:
        print("scan shift: FAIL in %s" % " ".join(sorted(set(misses))))
        return 1
    print("scan shift: PASS, %d chains, longest %d flops" % (len(chains), max(c["length"] for c in chains)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print("scan shift: cannot run: %s" % error)
        sys.exit(gatesim.CANNOT_RUN)
