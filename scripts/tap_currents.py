#!/usr/bin/env python3
# Each supply tap's current from a finished check_ir.py run of the top:
#   python3 scripts/tap_currents.py --ir build/checks/ir
# The top's grid is solved again with the same settings, powers and taps as
# check_ir.py used, with the solver's branch currents written out; a tap's
# current is the sum over the branches that leave the tap's TopMetal2 square.
# The taps' currents must add up to the workload's power over the rail's
# voltage within 2%, or the run fails (a tap missed or a branch misread).
# The solver is always fed from check_ir.py's own tap files; --taps-dir names
# the squares that are summed, so that a wrong list shows as a failure.
import argparse
import csv
import os
import re
import subprocess
import sys

RAILS = (("VDD", 1.20), ("VSS", 1.20))
TOLERANCE = 0.02


class Failed(Exception):
    pass


def read_taps(path):
    taps = []
    for line in open(path):
        if line.strip():
            x, y, size, _volts = (float(field) for field in line.split(","))
            taps.append((x, y, size))
    if not taps:
        raise Failed("no tap in %s" % path)
    return taps


def inside(tap, x, y):
    half = tap[2] / 2.0 + 1e-3
    return abs(x - tap[0]) <= half and abs(y - tap[1]) <= half


def tap_currents(path, taps):
    totals = [0.0] * len(taps)
    branches = [0] * len(taps)
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[-1].strip() != "Current":
            raise Failed("%s has no branch-current header" % path)
        for row in reader:
            if len(row) != 7:
                raise Failed("unparsed line in %s: %s" % (path, ",".join(row)))
            layer0, x0, y0, layer1, x1, y1, amps = row
            x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
            for index, tap in enumerate(taps):
                in0 = layer0 == "TopMetal2" and inside(tap, x0, y0)
                in1 = layer1 == "TopMetal2" and inside(tap, x1, y1)
                if in0 != in1:
                    totals[index] += amps
                    branches[index] += 1
    return totals, branches


def main():
    parser = argparse.ArgumentParser(description="each supply tap's current of a check_ir.py run of the top")
    parser.add_argument("--ir", default="build/checks/ir", help="output folder of check_ir.py")
    parser.add_argument("--out", help="default: the folder's taps/")
    parser.add_argument("--workloads", default="functional,shift")
    parser.add_argument("--taps-dir", help="folder of the taps.VDD.txt and taps.VSS.txt whose squares are summed "
                        "(default: --ir, the files that fed the solver)")
    parser.add_argument("--reuse", action="store_true", help="sum the branch currents of an earlier run in --out, without solving again")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    out = args.out or os.path.join(args.ir, "taps")
    os.makedirs(out, exist_ok=True)
    taps_dir = args.taps_dir or args.ir
    report = []
    try:
        for workload in args.workloads.split(","):
            stem = "pelmo_rcc_%s" % workload
            grid = os.path.join(args.ir, stem + "_grid.tcl")
            if not os.path.exists(grid):
                raise Failed("no %s: run check_ir.py first" % grid)
            text = open(grid).read()
            text, count = re.subn(r"(?m)^set out_dir \{[^}]*\}$", "set out_dir {%s}" % out, text)
            if count != 1:
                raise Failed("no out_dir setting in %s" % grid)
            text, count = re.subn(r"-voltage_file (\$out_dir/\$stem\.\$net)\.voltage\.csv",
                                  r"-voltage_file \1.voltage.csv -enable_em -em_outfile \1.current.csv", text)
            if count != 2:
                raise Failed("expected two analyze_power_grid calls in %s, found %d" % (grid, count))
            script = os.path.join(out, stem + "_currents.tcl")
            with open(script, "w") as stream:
                stream.write(text)
            log = os.path.join(out, stem + "_currents.log")
            if not args.reuse:
                with open(log, "w") as stream:
                    result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                            stdout=stream, stderr=subprocess.STDOUT)
                if result.returncode != 0:
                    raise Failed("openroad ended with %d, see %s" % (result.returncode, log))
            powers = 0.0
            for line in open(os.path.join(args.ir, stem + ".powers")):
                powers += float(line.rstrip("\n").split("\t")[1])
            report.append("%s: %.2f mW in the solver (the workload's power as check_ir.py solves it, before its 1.25 scaling; currents scale alike)"
                          % (workload, powers * 1e3))
            for net, volts in RAILS:
                taps = read_taps(os.path.join(taps_dir, "taps.%s.txt" % net))
                path = os.path.join(out, "%s.%s.current.csv" % (stem, net))
                if not os.path.exists(path):
                    raise Failed("the solver wrote no %s" % path)
                totals, branches = tap_currents(path, taps)
                expected = powers / volts
                total = sum(totals)
                report.append("  %s: taps %.1f mA in all, power over %.2f V %.1f mA" % (net, total * 1e3, volts, expected * 1e3))
                for tap, amps, count in zip(taps, totals, branches):
                    report.append("    tap at (%.0f, %.2f) um, %.0f um square: %7.2f mA (%4.1f%%), %d branches"
                                  % (tap[0], tap[1], tap[2], amps * 1e3, 100.0 * amps / total if total else 0.0, count))
                if expected <= 0 or abs(total - expected) > TOLERANCE * expected:
                    raise Failed("%s %s: the taps carry %.1f mA against %.1f mA from the power" % (workload, net, total * 1e3, expected * 1e3))
    except Failed as error:
        print("\n".join(report))
        print("tap_currents: FAILED: %s" % error)
        return 1
    text = "\n".join(report)
    print(text)
    with open(os.path.join(out, "taps.txt"), "w") as stream:
        stream.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
