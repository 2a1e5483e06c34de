#!/usr/bin/env python3
# Drop by layer and power by class from a finished check_ir.py run: python3 scripts/ir_split.py --ir build/checks/ir
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time

LAYERS = ("TopMetal2", "TopMetal1", "Metal5", "Metal4", "Metal1")
RAILS = {"VDD": 1.20, "VSS": 0.0}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
GROUPS = (("Clock", "clock tree"), ("Sequential", "flops"), ("Combinational", "combinational"), ("Macro", "macros"))
ENABLES = re.compile(r"(MEN|REN|WEN)$")
UNITS = {"V": 1e3, "mV": 1.0, "uV": 1e-3, "nV": 1e-6}


class Failed(Exception):
    pass


# The layer voltages come from the GUI's IR drop heat map, which is filled from
# the solver's nodes of one layer; psm's own Python getter rejects its map type.
# Each bin holds the worst drop of the layer's nodes in it.
LAYER_TCL = r"""
read_db $odb
set tech [ord::get_db_tech]
foreach {name resistance} $kit_resistances {
  [$tech findLayer $name] setResistance $resistance
}
foreach {net volts} $rails {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
set file [open $powers]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  set_pdnsim_inst_power -inst $name -power $watts
}
close $file

foreach {net volts} $rails {
  if {[dict exists $sources $net]} {
    analyze_power_grid -net $net -vsrc [dict get $sources $net]
  } else {
    analyze_power_grid -net $net
  }
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop GridX $bin
  gui::set_heatmap IRDrop GridY $bin
  foreach layer $layers {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out_dir/$stem.$net.$layer.csv
  }
}
exit
"""

SRAM_TCL = r"""
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_sdc $sdc
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    puts "SRAM_PIN [get_full_name $pin] [sta::pin_sim_logic_value $pin]"
  }
}
exit
"""


def run(command, log, env=None, timeout=3600):
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failed("%s ran past %d s, see %s" % (command[-1], timeout, log))
    text = open(log).read()
    if status != 0 or "[ERROR" in text:
        raise Failed("%s failed, see %s" % (command[-1], log))
    print("ir_split: %s took %.0f s" % (os.path.basename(command[-1]), time.time() - start))
    return text


# the settings of check_ir.py's own grid session, up to its first command
def grid_settings(path):
    if not os.path.exists(path):
        raise Failed("%s not found: run check_ir.py into that folder first" % path)
    lines = []
    for line in open(path):
        if not line.startswith("set "):
            break
        lines.append(line)
    names = [line.split()[1] for line in lines]
    for name in ("odb", "rails", "powers", "sources", "kit_resistances"):
        if name not in names:
            raise Failed("%s sets no %s; it must come from check_ir.py with the kit's resistances" % (path, name))
    return "".join(lines)


def read_heatmap(path):
    if not os.path.exists(path):
        raise Failed("heat map %s was not written" % path)
    bins = {}
    with open(path) as stream:
        reader = csv.DictReader(stream)
        # The map picks its unit from its largest value.
        column = next((name for name in reader.fieldnames or [] if name.startswith("value (")), None)
        unit = column[len("value ("):-1] if column else None
        if unit not in UNITS:
            raise Failed("%s has no value column in V, mV, uV or nV" % path)
        for row in reader:
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            bins[((x0 + x1) / 2, (y0 + y1) / 2)] = float(row[column]) * UNITS[unit]
    return bins


# worst drop of a layer in the bin at a point, or in the nearest bin that holds the layer
def layer_drop(bins, x, y, reach):
    best = None
    for (bx, by), value in bins.items():
        if abs(bx - x) > reach or abs(by - y) > reach:
            continue
        distance = math.hypot(bx - x, by - y)
        if best is None or distance < best[1]:
            best = (value, distance)
    return best


def worst_cell(path, net, drawing):
    worst = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in LANES or name not in drawing:
                continue
            drop = abs(float(row["Voltage"]) - RAILS[net])
            if worst is None or drop > worst[0]:
                worst = (drop, name, float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise Failed("%s holds no cell that draws current" % path)
    return worst


def lane_pin_drop(path, net):
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in LANES:
                drop = abs(float(row["Voltage"]) - RAILS[net])
                drops[name] = max(drops.get(name, 0.0), drop)
    return drops


def power_groups(path):
    if not os.path.exists(path):
        raise Failed("%s not found: the power came from a table, so it has no classes" % path)
    groups = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4])
    if "Total" not in groups:
        raise Failed("%s has no power report" % path)
    return groups


def read_taps(path):
    taps = []
    for line in open(path):
        if line.strip():
            x, y, size, _ = (float(item) for item in line.split(","))
            taps.append((x, y, size))
    return taps


def main():
    parser = argparse.ArgumentParser(description="drop by layer and power by class of a check_ir.py run")
    parser.add_argument("--ir", default="build/checks/ir", help="output folder of check_ir.py")
    parser.add_argument("--out", help="default: the folder's split/")
    parser.add_argument("--levels", default="rcc_lane,pelmo_rcc")
    parser.add_argument("--workloads", default="functional,shift")
    parser.add_argument("--bin", type=float, default=10.0, help="heat map bin, um")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    out = args.out or os.path.join(args.ir, "split")
    os.makedirs(out, exist_ok=True)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    report = []

    try:
        for level in args.levels.split(","):
            for workload in args.workloads.split(","):
                stem = "%s_%s" % (level, workload)
                settings = grid_settings(os.path.join(args.ir, stem + "_grid.tcl"))
                groups = power_groups(os.path.join(args.ir, stem + "_power.log"))
                drawing = set()
                powers = {}
                for line in open(os.path.join(args.ir, stem + ".powers")):
                    name, watts = line.rstrip("\n").split("\t")
                    powers[name.replace("\\", "")] = float(watts)
                    if float(watts) > 0:
                        drawing.add(name.replace("\\", ""))
                own = sum(watts for name, watts in powers.items() if name not in LANES)

                report.append("%s %s" % (level, workload))
                report.append("  power by class, mW (the session's report_power; Clock is the clock network, Macro the SRAMs or lanes):")
                for group, label in GROUPS:
                    report.append("    %-14s %9.2f" % (label, groups.get(group, 0.0) * 1e3))
                report.append("    %-14s %9.2f" % ("total", groups["Total"] * 1e3))
                if level == "pelmo_rcc":
                    lanes = sum(powers.get(name, 0.0) for name in LANES)
                    report.append("    own cells %.2f mW; the four lanes as analysed %.2f mW" % (own * 1e3, lanes * 1e3))

                script = os.path.join(out, stem + "_layers.tcl")
                with open(script, "w") as stream:
                    stream.write(settings)
                    stream.write("set layers {%s}\nset bin %g\nset out_dir {%s}\nset stem {%s}\n" % (" ".join(LAYERS), args.bin, out, stem))
                    stream.write(LAYER_TCL)
                run([args.openroad, "-gui", "-no_init", "-no_splash", "-threads", str(args.threads), script],
                    os.path.join(out, stem + "_layers.log"), env=env)

                for net in RAILS:
                    maps = {layer: read_heatmap(os.path.join(out, "%s.%s.%s.csv" % (stem, net, layer))) for layer in LAYERS}
                    voltages = os.path.join(args.ir, "%s.%s.voltage.csv" % (stem, net))
                    drop, name, x, y = worst_cell(voltages, net, drawing)
                    report.append("  %s: worst cell %s at (%.1f, %.1f), %.2f mV at its pin" % (net, name, x, y, drop * 1e3))
                    line = []
                    for layer in LAYERS:
                        found = layer_drop(maps[layer], x, y, 80.0)
                        line.append("%s %s" % (layer, "none within 80 um" if found is None else
                                                "%.2f mV (%.0f um off)" % found if found[1] > args.bin else "%.2f mV" % found[0]))
                    report.append("    above it: " + ", ".join(line))
                    if level == "pelmo_rcc":
                        pins = lane_pin_drop(voltages, net)
                        report.append("    lane pins: " + ", ".join("%s %.2f mV" % (lane, pins[lane] * 1e3) for lane in sorted(pins)))
                        taps = read_taps(os.path.join(args.ir, "taps.%s.txt" % net))
                        tap = min(taps, key=lambda item: math.hypot(item[0] - x, item[1] - y))
                        report.append("    path from the tap at (%.0f, %.0f), %.0f um wide: along the edge on TopMetal2, then north-south at x %.0f"
                                      % (tap[0], tap[1], tap[2], x))
                        steps = 8
                        for index in range(steps + 1):
                            px = tap[0] + (x - tap[0]) * index / steps
                            found = layer_drop(maps["TopMetal2"], px, tap[1], 40.0)
                            report.append("      x %7.1f y %7.1f  TopMetal2 %s" % (px, tap[1], "-" if found is None else "%.2f" % found[0]))
                        for index in range(1, steps + 1):
                            py = tap[1] + (y - tap[1]) * index / steps
                            cells = []
                            for layer in ("TopMetal2", "TopMetal1", "Metal1"):
                                found = layer_drop(maps[layer], x, py, 40.0)
                                cells.append("%s %s" % (layer, "-" if found is None else "%.2f" % found[0]))
                            report.append("      x %7.1f y %7.1f  %s" % (x, py, "  ".join(cells)))
                    else:
                        report.append("    along its Metal1 row (the TopMetal1 straps are the lane's pins):")
                        row = sorted((bx, value) for (bx, by), value in maps["Metal1"].items() if abs(by - y) <= args.bin / 2)
                        near = [(bx, value) for bx, value in row if abs(bx - x) <= 80.0]
                        for bx, value in near[::max(1, len(near) // 16)]:
                            report.append("      x %7.1f  Metal1 %.2f mV" % (bx, value))

                if level == "rcc_lane" and workload == "shift":
                    power_script = os.path.join(args.ir, stem + "_power.tcl")
                    sram_settings = [line for line in open(power_script) if line.split()[1:2] in (["libs"], ["odb"], ["sdc"])]
                    script = os.path.join(out, stem + "_sram.tcl")
                    with open(script, "w") as stream:
                        stream.writelines(sram_settings)
                        stream.write(SRAM_TCL)
                    text = run([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                               os.path.join(out, stem + "_sram.log"))
                    enables = [line.split()[1:] for line in text.splitlines() if line.startswith("SRAM_PIN ") and ENABLES.search(line.split()[1])]
                    if not enables:
                        raise Failed("no SRAM enable pin found in %s" % script)
                    active = [pin for pin, value in enables if value != "0"]
                    report.append("  SRAM enables in shift: %d pins (MEN, REN, WEN of every port, BIST included), %s"
                                  % (len(enables), "all held at 0" if not active else "NOT held at 0: " + ", ".join(active[:8])))
                    sram = [name for name in powers if name.endswith("u_macro")]
                    report.append("  SRAM power in shift: %s mW (OpenSTA keeps a propagated duty on the held enables)"
                                  % ", ".join("%s %.3f" % (name, powers[name] * 1e3) for name in sorted(sram)))
                    if active:
                        raise Failed("SRAM enables not held in shift: " + ", ".join(active[:8]))
                report.append("")
    except Failed as error:
        print("\n".join(report))
        print("ir_split: FAILED: %s" % error)
        return 1

    text = "\n".join(report)
    print(text)
    with open(os.path.join(out, "split.txt"), "w") as stream:
        stream.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
