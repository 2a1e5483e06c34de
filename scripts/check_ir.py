# Static IR drop of rcc_lane and pelmo_rcc, run as: openroad -python -exit scripts/check_ir.py [options]
import argparse
import csv
import os
import subprocess
import sys
import time
import tomllib

import odb

RAILS = {"VDD": 1.20, "VSS": 0.0}
SUPPLY_VOLTS = 1.20
LEVELS = ("rcc_lane", "pelmo_rcc")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SRAMS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
TOGGLE_PER_SHIFT = 0.5

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
SRAM_DIR = os.environ.get("SRAM_DIR", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram"))
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")


class Incomplete(Exception):
    pass


POWER_TCL = r"""
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_sdc $sdc

if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Generated clocks get their periods only when timing is first updated. Until
# then the top's lane clocks (clk_shift_lane0 to 3) have a period of 0, and
# the activities that the power report derives from the fastest clock were
# some thousand times too high: the top's cells drew 10.6 W in shift (r27),
# 268 mW with timing updated first.
report_worst_slack -max

# activity
if {$workload eq "shift"} {
  set outputs {}
  foreach inst [get_cells *] {
    if {[string match sg13g2_sdf* [get_property $inst ref_name]]} {
      lappend outputs {*}[get_pins -quiet -of_objects $inst -filter "direction == output"]
    }
  }
  puts "SCAN_OUTPUTS [llength $outputs]"
  set_power_activity -pins $outputs -activity $toggle -duty 0.5 -clock [get_clocks clk_shift]
} elseif {[string match *.vcd $activity_file]} {
  read_vcd {*}[expr {$scope eq "" ? "" : [list -scope $scope]}] $activity_file
} elseif {[string match *.saif $activity_file]} {
  read_saif {*}[expr {$scope eq "" ? "" : [list -scope $scope]}] $activity_file
} else {
  set_power_activity -input -activity $input_activity
}

report_power -digits 4

set table [open $tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set row [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]]
  puts $table [join $row \t]
}
close $table
"""

GRID_TCL = r"""
read_db $odb

# The flow's setRC.tcl writes the platform's wire RC into the technology layers
# of every database it saves (Metal1 1.37 ohm/sq, vias 2 ohm a cut), and the
# grid analysis would take those. Each layer gets the kit's value back.
set tech [ord::get_db_tech]
foreach {name resistance} $kit_resistances {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name of the kit LEF is not in $odb"
  }
  puts [format "KIT_RESISTANCE %s %.6g %.6g" $name [$layer getResistance] $resistance]
  $layer setResistance $resistance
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
    analyze_power_grid -net $net -voltage_file $out_dir/$stem.$net.voltage.csv -vsrc [dict get $sources $net]
  } else {
    analyze_power_grid -net $net -voltage_file $out_dir/$stem.$net.voltage.csv
  }
}
"""


# sheet resistance of each routing layer and resistance of a cut, from the kit's technology LEF
def kit_resistances(path):
    values = {}
    block = None
    kind = None
    for line in open(need(path, "kit technology LEF")):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0].upper()
        if block is None:
            if key in ("UNITS", "PROPERTYDEFINITIONS"):
                block, kind = (key, key), None
            elif key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block, kind = (key, words[1]), None
            continue
        if key == "END" and words[1:2] == [block[1]]:
            if block[0] == "LAYER" and kind in ("ROUTING", "CUT") and block[1] not in values:
                raise Incomplete("%s gives no resistance for %s layer %s" % (path, kind.lower(), block[1]))
            block = None
        elif block[0] != "LAYER":
            continue
        elif key == "TYPE":
            kind = words[1]
        elif key == "RESISTANCE":
            figure = words[2] if words[1:2] == ["RPERSQ"] else words[1]
            try:
                values[block[1]] = float(figure)
            except ValueError:
                raise Incomplete("%s: unreadable resistance of %s: %s" % (path, block[1], line.strip()))
    if block is not None:
        raise Incomplete("%s ends inside %s %s" % (path, block[0], block[1]))
    if not values:
        raise Incomplete("%s holds no layer with a resistance" % path)
    return values


def tcl_word(value):
    return "{" + str(value) + "}"


def run_session(args, name, template, settings):
    script = os.path.join(args.out, name + ".tcl")
    with open(script, "w") as stream:
        for key, value in settings.items():
            if isinstance(value, (list, tuple)):
                value = " ".join(tcl_word(item) for item in value)
            stream.write("set %s %s\n" % (key, tcl_word(value)))
        stream.write(template)
    log = os.path.join(args.out, name + ".log")
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.call([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                 stdout=stream, stderr=subprocess.STDOUT)
    print("check_ir: %s took %.0f s" % (name, time.time() - start))
    text = open(log).read()
    if status != 0 or "[ERROR" in text:
        raise Incomplete("%s failed, see %s" % (name, log))
    return text


def need(path, what):
    if not path or not os.path.exists(path):
        raise Incomplete("%s %s not found" % (what, path))
    return path


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, need(path, "database"))
    return database, database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:1] != ["instance"] or rows[0][-1] != "total_w":
        raise Incomplete("%s is not an instance power table (instance ... total_w)" % path)
    return {plain(row[0]): float(row[-1]) for row in rows[1:] if row}


def block_instances(block):
    table = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        signals = any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
        table[plain(inst.getName())] = (inst, signals)
    return table


# power of one level and workload
def level_power(args, level, workload, block):
    level_args = getattr(args, level)
    tsv = os.path.join(args.out, "%s_%s.tsv" % (level, workload))
    source = level_args["functional"] if workload == "functional" else None
    if workload == "functional" and source and source.endswith(".tsv"):
        powers = read_table(need(source, "functional power table"))
        origin = "table %s" % source
    else:
        if workload == "functional" and not source and args.functional_activity is None:
            raise Incomplete("%s: no functional power (table, VCD or SAIF) given" % level)
        libs = [os.path.join(PLATFORM_DIR, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
        libs += [os.path.join(SRAM_DIR, "lib/%s_typ_1p20V_25C.lib" % master) for master in SRAMS]
        if level == "pelmo_rcc":
            lane_lib = os.path.join(args.lane_views, "rcc_lane_typ.lib")
            if os.path.exists(lane_lib):
                libs.append(lane_lib)
        for lib in libs:
            need(lib, "Liberty")
        mode = "shift" if workload == "shift" else "func"
        settings = {
            "libs": libs,
            "odb": level_args["odb"],
            "sdc": need(os.path.join("constraints", "%s_%s.sdc" % (level, mode)), "SDC"),
            "spef": need(level_args["spef"], "parasitics") if level_args["spef"] else "",
            "platform_dir": PLATFORM_DIR,
            "workload": workload,
            "toggle": TOGGLE_PER_SHIFT,
            "activity_file": need(source, "activity file") if source else "",
            "scope": level_args["scope"],
            "input_activity": args.functional_activity if args.functional_activity is not None else 0,
            "tsv": tsv,
        }
        log = run_session(args, "%s_%s_power" % (level, workload), POWER_TCL, settings)
        if workload == "shift":
            count = int(log.split("SCAN_OUTPUTS ")[1].split()[0])
            if count == 0:
                raise Incomplete("%s: no scan flop outputs found for the shift workload" % level)
        powers = read_table(tsv)
        if workload == "shift":
            origin = "%d scan flop outputs at %.1f toggles per 20 ns cycle" % (count, TOGGLE_PER_SHIFT)
        elif source:
            origin = "activity %s" % source
        else:
            origin = "vectorless estimate, inputs at %g" % args.functional_activity

    instances = block_instances(block)
    unknown = sorted(set(powers) - set(instances))
    if unknown:
        raise Incomplete("%s %s: %d instances are not in the layout, first %s" % (level, workload, len(unknown), unknown[0]))
    missing = sorted(name for name, (inst, signals) in instances.items() if signals and name not in powers
                     and not inst.getMaster().isBlock())
    if missing:
        raise Incomplete("%s %s: %d cells of the layout have no power, first %s" % (level, workload, len(missing), missing[0]))
    return powers, origin


# the top's tap table against its TopMetal2 straps
def read_taps(args, block):
    taps = {}
    with open(need(args.taps, "tap table")) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            taps.setdefault(row["net"], []).append((row["layer"], float(row["x_um"]), float(row["y_um"])))
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    sources = {}
    for net_name in RAILS:
        net = block.findNet(net_name)
        points = taps.get(net_name, [])
        edges = [y * units > middle for _, _, y in points]
        if edges.count(True) != 3 or edges.count(False) != 3:
            raise Incomplete("%s: %s needs three taps on each long edge, has %d north and %d south"
                             % (args.taps, net_name, edges.count(True), edges.count(False)))
        straps = {}
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    straps.setdefault(box.getTechLayer().getName(), []).append(box)
        lines = []
        for layer, x, y in points:
            px, py = round(x * units), round(y * units)
            under = [box for box in straps.get(layer, []) if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()]
            if not under:
                raise Incomplete("%s: tap %s (%g, %g) lies on no %s wire of %s" % (args.taps, net_name, x, y, layer, net_name))
            box = under[0]
            beyond = [other for other in straps[layer] if other.xMin() <= px <= other.xMax() and
                      (other.yMin() > box.yMax() if py > middle else other.yMax() < box.yMin())]
            if beyond:
                raise Incomplete("%s: tap %s (%g, %g) is not on the outermost %s strap of %s" % (args.taps, net_name, x, y, layer, net_name))
            size = min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / units
            lines.append("%.3f, %.3f, %.3f, %.3f" % (x, y, size, RAILS[net_name]))
        path = os.path.join(args.out, "taps.%s.txt" % net_name)
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        sources[net_name] = path
    return taps, sources


def check_signoff_sources(args, taps):
    config = tomllib.load(open("signoff/pelmo_rcc.toml", "rb"))
    given = config.get("power", {}).get("sources", {})
    for net, points in taps.items():
        stated = sorted((layer, float(x), float(y)) for layer, x, y in given.get(net, []))
        if stated != sorted(points):
            raise Incomplete("signoff/pelmo_rcc.toml power.sources.%s differs from %s" % (net, args.taps))


# drop of one level and workload on both rails
def level_drop(args, level, workload, block, powers, sources):
    instances = block_instances(block)
    placed = {}
    unplaced = 0.0
    for name, watts in powers.items():
        inst = instances[name][0]
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced += watts
        else:
            placed[inst.getName()] = watts
    path = os.path.join(args.out, "%s_%s.powers" % (level, workload))
    with open(path, "w") as stream:
        for name, watts in placed.items():
            stream.write("%s\t%.6e\n" % (name, watts))
    stem = "%s_%s" % (level, workload)
    settings = {
        "odb": getattr(args, level)["odb"],
        "rails": [item for pair in RAILS.items() for item in pair],
        "powers": path,
        "sources": [item for pair in sources.items() for item in pair],
        "out_dir": args.out,
        "stem": stem,
        "kit_resistances": [item for pair in sorted(args.kit_resistances.items()) for item in pair],
    }
    run_session(args, stem + "_grid", GRID_TCL, settings)

    drawing = {plain(name) for name, watts in placed.items() if watts > 0}
    if not drawing:
        raise Incomplete("%s %s: no instance draws current" % (level, workload))
    result = {}
    for net, volts in RAILS.items():
        worst = (0.0, "", 0.0, 0.0)
        at_lane = {}
        seen = set()
        with open(os.path.join(args.out, "%s.%s.voltage.csv" % (stem, net))) as stream:
            for row in csv.DictReader(stream):
                name = plain(row["Instance"])
                if name not in drawing:
                    continue
                seen.add(name)
                drop = abs(float(row["Voltage"]) - volts)
                if name in LANES:
                    at_lane[name] = max(at_lane.get(name, 0.0), drop)
                elif drop > worst[0]:
                    worst = (drop, name, float(row["X location"]), float(row["Y location"]))
        if seen != drawing:
            raise Incomplete("%s %s %s: %d instances that draw current have no voltage, first %s"
                             % (level, workload, net, len(drawing - seen), sorted(drawing - seen)[0]))
        result[net] = {"worst": worst, "lanes": at_lane}
    return result, sum(placed.values()), unplaced


def write_taps(args):
    _, block = load(args.top_odb)
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / units
    rows = []
    for net_name in RAILS:
        straps = [box for wire in block.findNet(net_name).getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"]
        if not straps:
            raise Incomplete("%s has no TopMetal2 strap in %s" % (net_name, args.top_odb))
        for strap in (max(straps, key=lambda box: box.yMin()), min(straps, key=lambda box: box.yMin())):
            y = (strap.yMin() + strap.yMax()) / 2 / units
            for share in (1, 3, 5):
                rows.append((net_name, "TopMetal2", round(width * share / 6), y))
    with open(args.taps, "w") as stream:
        stream.write("# generated by scripts/check_ir.py --write-taps from %s\n" % args.top_odb)
        stream.write("net,layer,x_um,y_um\n")
        for row in rows:
            stream.write("%s,%s,%d,%.2f\n" % row)
    print("check_ir: wrote %s; power.sources for signoff/pelmo_rcc.toml:" % args.taps)
    for net_name in RAILS:
        print("sources.%s = [%s]" % (net_name, ", ".join('["%s", %d, %.2f]' % row[1:] for row in rows if row[0] == net_name)))


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the lane and the top at the scaled heavier workload")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--workloads", default="functional,shift")
    for level, short in (("rcc_lane", "lane"), ("pelmo_rcc", "top")):
        parser.add_argument("--%s-odb" % short, default="build/%s/6_final.odb" % level)
        parser.add_argument("--%s-spef" % short, default="build/%s/6_final_typ.spef" % level,
                            help="an empty name estimates the parasitics from placement, and the result is then an estimate only")
        parser.add_argument("--%s-functional" % short, default="build/signoff/%s/power/instances.tsv" % level,
                            help="instance power table of the signoff run, or a VCD or SAIF of the workload")
        parser.add_argument("--%s-scope" % short, default="", help="scope of the level in the VCD or SAIF")
    parser.add_argument("--lane-views", default="build/rcc_lane")
    parser.add_argument("--functional-activity", type=float,
                        help="vectorless functional power with this input activity; the result is then an estimate only")
    parser.add_argument("--kit-lef", default=KIT_LEF, help="technology LEF whose sheet and via resistances the grid analysis uses")
    parser.add_argument("--taps", default="flow/pelmo_rcc/taps.csv")
    parser.add_argument("--write-taps", action="store_true")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--out", default="build/checks/ir")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)

    if args.write_taps:
        try:
            write_taps(args)
        except Incomplete as error:
            print("check_ir: " + str(error))
            return 2
        return 0

    for level, short in (("rcc_lane", "lane"), ("pelmo_rcc", "top")):
        functional = getattr(args, short + "_functional")
        if args.functional_activity is not None and functional == "build/signoff/%s/power/instances.tsv" % level:
            functional = ""
        setattr(args, level, {
            "odb": getattr(args, short + "_odb"),
            "spef": getattr(args, short + "_spef"),
            "functional": functional,
            "scope": getattr(args, short + "_scope"),
        })
    levels = [level for level in LEVELS if level in args.levels.split(",")]
    workloads = [workload for workload in args.workloads.split(",") if workload]
    notes = []
    rows = []
    totals = {}
    lane_power = {}
    lane_drop = {}
    problem = None

    try:
        if any(level not in LEVELS for level in args.levels.split(",")) or any(workload not in ("functional", "shift") for workload in workloads):
            raise Incomplete("unknown level or workload in %s / %s" % (args.levels, args.workloads))
        args.kit_resistances = kit_resistances(args.kit_lef)
        notes.append("sheet and via resistances of %s (Metal1 %g ohm/sq, Via1 %g ohm a cut, TopVia2 %g ohm a cut)"
                     % (args.kit_lef, args.kit_resistances.get("Metal1", 0), args.kit_resistances.get("Via1", 0),
                        args.kit_resistances.get("TopVia2", 0)))
        for level in levels:
            _, block = load(getattr(args, level)["odb"])
            sources = {}
            if level == "pelmo_rcc":
                taps, sources = read_taps(args, block)
                check_signoff_sources(args, taps)
                if "rcc_lane" not in levels:
                    raise Incomplete("the top needs the lane's power and drop, run both levels")
            for workload in workloads:
                powers, origin = level_power(args, level, workload, block)
                notes.append("%s %s: %s" % (level, workload, origin))
                if level == "pelmo_rcc":
                    for lane in LANES:
                        if lane not in powers:
                            raise Incomplete("the top has no instance %s" % lane)
                        powers[lane] = lane_power[workload]
                drops, drawn, unplaced = level_drop(args, level, workload, block, powers, sources)
                total_power = sum(powers.values())
                if unplaced > 0:
                    notes.append("%s %s: %.2f mW of unplaced cells left out of the grid analysis" % (level, workload, unplaced * 1e3))
                    problem = problem or "unplaced cells draw no current in the grid analysis"
                for net in RAILS:
                    worst = drops[net]["worst"]
                    own = worst[0]
                    if level == "rcc_lane":
                        lane_power[workload] = total_power
                        lane_drop[(net, workload)] = own
                        total = own
                        where = "%s (%.1f, %.1f)" % worst[1:]
                    else:
                        at_lanes = drops[net]["lanes"]
                        through = max(at_lanes.values()) + lane_drop[(net, workload)] if at_lanes else 0.0
                        top_drop = max([own] + list(at_lanes.values()))
                        total = max(own, through)
                        where = "own cells %.2f mV at %s (%.1f, %.1f), lane pins %s" % (
                            own * 1e3, *worst[1:], ", ".join("%s %.2f mV" % item for item in
                                                            sorted((name, value * 1e3) for name, value in at_lanes.items())))
                        own = top_drop
                    rows.append((level, net, workload, total_power * 1e3, own * 1e3, 100 * args.scale * own / SUPPLY_VOLTS))
                    notes.append("%s %s %s worst: %s" % (level, net, workload, where))
                    totals[(net, workload)] = (total_power, total)
    except Incomplete as error:
        problem = str(error)

    if "pelmo_rcc" not in levels:
        problem = problem or "the top was not analysed, so the total is the lane's share alone"
    if any(getattr(args, level)["spef"] == "" for level in levels):
        problem = problem or "the parasitics are estimated from placement"
    if args.functional_activity is not None and "functional" in workloads:
        problem = problem or "the functional power is a vectorless estimate, not the workload"
    for (net, workload), (watts, volts) in sorted(totals.items()):
        rows.append(("total", net, workload, watts * 1e3, volts * 1e3, 100 * args.scale * volts / SUPPLY_VOLTS))

    lines = ["%-10s %-4s %-11s %10s %9s %9s" % ("level", "rail", "workload", "power mW", "drop mV", "scaled %")]
    for row in rows:
        lines.append("%-10s %-4s %-11s %10.2f %9.2f %9.3f" % row)
    failed = []
    if totals:
        heavier = max(workloads, key=lambda workload: max((totals[key][0] for key in totals if key[1] == workload), default=0))
        lines.append("")
        lines.append("heavier workload: %s; limit %.2f%% of %.2f V at %.2f times its power" % (heavier, args.limit_pct, SUPPLY_VOLTS, args.scale))
        for net in RAILS:
            if (net, heavier) in totals:
                scaled = 100 * args.scale * totals[(net, heavier)][1] / SUPPLY_VOLTS
                if scaled > args.limit_pct:
                    failed.append("%s %.3f%%" % (net, scaled))
    lines.append("")
    notes.append("power and rail voltage of the typical corner (1.20 V, 25 C); a lane adds its own worst drop to the top's worst drop at its pins")
    lines.extend("note: " + note for note in notes)
    if failed:
        verdict, status = "IR FAIL: " + ", ".join(failed) + (" (and %s)" % problem if problem else ""), 1
    elif problem:
        verdict, status = "IR INCOMPLETE: " + problem, 2
    else:
        verdict, status = "IR PASS", 0
    lines.append(verdict)
    print("\n".join(lines))
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return status


sys.exit(main())
