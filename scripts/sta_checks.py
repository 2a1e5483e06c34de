#!/usr/bin/env python3
# Timing and floorplan checks of both levels that sign-off leaves out: python3 scripts/sta_checks.py CHECK [options]
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "checks", "session.tcl")
ESTIMATE = os.path.join(HERE, "checks", "estimate.tcl")
ODB_FIGURES = os.path.join(HERE, "checks", "odb_figures.py")

LEVELS = ("rcc_lane", "pelmo_rcc")
MODES = ("func", "shift", "capture")
CELL_LIB = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C",
    "typ": "sg13g2_stdcell_typ_1p20V_25C",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C",
}
# The SRAM's fast view is characterised at -55 C, not -40 C.
SRAM_LIB = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")

# lines of sta and openroad that carry no result
QUIET = [
    r"^$",
    r"^OpenROAD \S+\s*$",
    r"^Features included",
    r"^This program is licensed",
    r"^Components of this program",
    r"^\[INFO ORD-0030\] Using \d+ thread",
    r"^\[INFO ODB-0227\] LEF file: .*, created \d+ (layers|library cells)",
    r"^\[INFO ODB-0\d+\] ",
    r"^\[WARNING ORD-2011\] LEF master \S+ has no liberty cell\.$",
]
QUIET = [re.compile(pattern) for pattern in QUIET]
FIGURE = re.compile(r"^FIGURE (\w+)((?: \w+=\S*)*)$")


class CheckError(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError("%s is not installed" % name)
    return path


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError("%s %s not found" % (what, path))
    return path


def kit(args):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    return platform, sram


def liberty(args, corner):
    platform, sram = kit(args)
    files = [os.path.join(platform, "lib", CELL_LIB[corner] + ".lib")]
    files += [os.path.join(sram, "lib", "%s_%s.lib" % (master, SRAM_LIB[corner])) for master in SRAMS]
    return [need_file(path, "Liberty") for path in files]


def parse(text, log, required):
    """FIGURE lines as (kind, dict); any other line that is not known noise fails."""
    figures = []
    sections = set()
    for line in text.splitlines():
        line = line.rstrip()
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                raise CheckError("unparsed line in %s: %s" % (log, line))
            values = dict(token.split("=", 1) for token in match.group(2).split())
            figures.append((match.group(1), values))
        elif line.startswith("SECTION "):
            sections.add(line.split()[1])
        elif line.startswith("CHECK-ERROR"):
            raise CheckError("%s: %s" % (log, line))
        elif not any(pattern.search(line) for pattern in QUIET):
            raise CheckError("unparsed line in %s: %s" % (log, line))
    missing = [name for name in list(required) + ["end"] if name not in sections]
    if missing:
        raise CheckError("%s lacks the sections %s" % (log, ", ".join(missing)))
    return figures


def run(command, env, log, required):
    started = time.time()
    result = subprocess.run(command, env=dict(os.environ, **env), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise CheckError("%s exited with %d, see %s" % (os.path.basename(command[0]), result.returncode, log))
    return parse(result.stdout, log, required), time.time() - started


def parallel(jobs, threads):
    """Runs (key, function) pairs, at most threads at a time, and returns {key: result}."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {pool.submit(function): key for key, function in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


# parasitics

def spef_for(args, level, corner, out):
    """The level's SPEF at the corner, or with --estimate a placement estimate from its database."""
    pattern = args.top_spef if level == "pelmo_rcc" else args.lane_spef
    path = pattern.format(corner=corner)
    if os.path.isfile(path):
        return path
    if not args.estimate:
        raise CheckError("%s not found (a run on placed data needs --estimate)" % path)
    odb_path = need_file(args.top_odb if level == "pelmo_rcc" else args.lane_odb, "database")
    platform, _ = kit(args)
    estimate = os.path.join(out, "estimate", "%s_%s.spef" % (level, corner))
    os.makedirs(os.path.dirname(estimate), exist_ok=True)
    print("note: %s not found, parasitics of %s estimated from the placement in %s" % (path, level, odb_path))
    env = {
        "CHECK_TECH_LEF": need_file(os.path.join(platform, "lef", "sg13g2_tech.lef"), "LEF"),
        "CHECK_CORNER": corner,
        # The top holds no SRAM of its own.
        "CHECK_LIBERTY": " ".join(liberty(args, corner)[:1] if level == "pelmo_rcc" else liberty(args, corner)),
        "CHECK_ODB": odb_path,
        "CHECK_SET_RC": need_file(os.path.join(platform, "setRC.tcl"), "RC settings"),
        "CHECK_SPEF_OUT": estimate,
    }
    run([tool("openroad"), "-no_init", "-threads", "1", "-exit", ESTIMATE], env,
        os.path.join(out, "estimate", "%s_%s.log" % (level, corner)), [])
    return estimate


def session(args, out, level, mode, corner, reports, spefs, extra=None, lane_views=None, lift=False, name=None):
    """One sta run of a level, or of the top with its lanes linked in, at one mode and corner.

    spefs None reads no parasitics; extra adds variables for the reports. With
    lane_views the top reads the lanes' timing views instead of their
    netlists, as the level above sees them. With lift the groups report is
    made again with every exception between two clocks removed."""
    libraries = liberty(args, corner)
    if level == "pelmo_rcc" and lane_views:
        netlists = [need_file(args.top_netlist, "netlist")]
        libraries.append(need_file(lane_views.format(corner=corner), "lane timing view"))
    elif level == "pelmo_rcc":
        netlists = [need_file(args.lane_netlist, "netlist"), need_file(args.top_netlist, "netlist")]
    else:
        netlists = [need_file(args.lane_netlist, "netlist")]
    if spefs is None:
        spef_pairs = []
    elif level == "pelmo_rcc":
        spef_pairs = [spefs[("pelmo_rcc", corner)], "-"]
        if not lane_views:
            for lane in args.lanes.split(","):
                spef_pairs += [spefs[("rcc_lane", corner)], lane]
    else:
        spef_pairs = [spefs[("rcc_lane", corner)], "-"]
    name = name or "%s_%s_%s" % (level, mode, corner)
    report_file = os.path.join(out, name + ".rpt")
    if os.path.exists(report_file):
        os.remove(report_file)
    env = {
        "CHECK_CORNER": corner,
        "CHECK_LIBERTY": " ".join(libraries),
        "CHECK_NETLISTS": " ".join(netlists),
        "CHECK_TOP": args.top_module if level == "pelmo_rcc" else args.lane_module,
        "CHECK_SPEF": " ".join(spef_pairs),
        "CHECK_SDC": need_file(args.sdc.format(level=level, mode=mode), "SDC"),
        "CHECK_GROUPS": " ".join(args.lanes.split(",")) if level == "pelmo_rcc" else "",
        "CHECK_OWN_GROUP": "top" if level == "pelmo_rcc" else "lane",
        "CHECK_REPORTS": " ".join(reports),
        "CHECK_PATHS": str(args.paths),
        "CHECK_REPORT_FILE": report_file,
        "CHECK_LIFT": "1" if lift else "0",
    }
    env.update(extra or {})
    required = ["annotation"] + list(reports)
    return run([tool("sta"), "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION], env,
               os.path.join(out, name + ".log"), required)


def gather_spefs(args, out, levels, corners):
    spefs = {}
    for level in levels:
        for corner in corners:
            spefs[(level, corner)] = spef_for(args, level, corner, out)
    return spefs


def sessions(args, out, level, modes, corners, reports):
    levels = ("rcc_lane",) if level == "rcc_lane" else LEVELS
    spefs = gather_spefs(args, out, levels, corners)
    jobs = []
    for mode in modes:
        for corner in corners:
            jobs.append(((mode, corner), lambda m=mode, c=corner: session(args, out, level, m, c, reports, spefs)))
    return parallel(jobs, args.threads)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return "\n".join(lines)


def values(figures, kind):
    return [entry for name, entry in figures if name == kind]


def number(entry, key):
    try:
        return float(entry[key])
    except (KeyError, ValueError):
        raise CheckError("figure without a number for %s: %s" % (key, entry))


# checks

def check_flat(args, out):
    results = sessions(args, out, "pelmo_rcc", args.modes.split(","), args.corners.split(","), ["timing"])
    rows = []
    crossing_rows = []
    misses = 0
    for (mode, corner), (figures, seconds) in sorted(results.items()):
        annotation = values(figures, "annotation")[0]
        unannotated = int(annotation["unannotated"]) + int(annotation["partial"])
        slacks = {entry["check"]: entry for entry in values(figures, "slack")}
        if set(slacks) != {"setup", "hold"}:
            raise CheckError("flat %s %s: setup or hold figures missing" % (mode, corner))
        crossings = values(figures, "crossing")
        for check in ("setup", "hold"):
            entry = slacks[check]
            worst_crossing = [c for c in crossings if c["check"] == check and c["rank"] == "1"]
            violators = int(entry["violators"])
            good = violators == 0 and unannotated == 0
            misses += not good
            rows.append([mode, corner, check, entry["worst"], entry["total"], violators,
                         worst_crossing[0]["slack"] if worst_crossing else "-", unannotated,
                         "%.0f" % seconds, "ok" if good else "MISS"])
            for crossing in crossings:
                if crossing["check"] == check and int(crossing["rank"]) <= args.show:
                    crossing_rows.append([mode, corner, check, crossing["rank"], crossing["slack"],
                                          crossing["from"], crossing["to"]])
    text = table(["mode", "corner", "check", "worst ns", "total ns", "violators", "crossing ns",
                  "unannotated", "run s", "status"], rows)
    text += "\n\nworst paths across a lane boundary\n"
    text += table(["mode", "corner", "check", "rank", "slack ns", "from", "to"], crossing_rows)
    return text, misses


def check_stagger(args, out):
    corners = args.corners.split(",")
    results = sessions(args, out, "pelmo_rcc", ["shift"], corners, ["stagger"])
    groups = ["top"] + args.lanes.split(",")
    rows = []
    pair_rows = []
    misses = 0
    for corner in corners:
        figures, seconds = results[("shift", corner)]
        arrivals = {}
        for entry in values(figures, "group"):
            if entry["group"] in arrivals:
                raise CheckError("shift %s: group %s has registers on two clocks" % (corner, entry["group"]))
            arrivals[entry["group"]] = entry
        for index, group in enumerate(groups):
            if group not in arrivals:
                raise CheckError("shift %s: no registers in group %s" % (corner, group))
            entry = arrivals[group]
            rows.append([corner, index, group, entry["clock"], entry["registers"], entry["min"], entry["mean"],
                         entry["max"], "%.0f" % seconds])
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                early = arrivals[groups[first]]
                late = arrivals[groups[second]]
                worst = number(late, "min") - number(early, "max")
                mean = number(late, "mean") - number(early, "mean")
                limit = args.min_separation if corner == "slow" else args.hold_margin
                nominal = (second - first) * args.step if corner == "slow" else None
                good = worst >= limit
                misses += not good
                pair_rows.append([corner, "%d-%d" % (first, second), "%.3f" % worst, "%.3f" % mean,
                                  "%.1f" % nominal if nominal is not None else "-", ">= %.2f" % limit,
                                  "ok" if good else "MISS"])
        span = number(arrivals[groups[-1]], "max") - number(arrivals[groups[0]], "min")
        good = span < args.period
        misses += not good
        pair_rows.append([corner, "span", "%.3f" % span, "-", "-", "< %.1f" % args.period, "ok" if good else "MISS"])
    text = table(["corner", "group", "instances", "clock", "registers", "min ns", "mean ns", "max ns", "run s"], rows)
    text += "\n\n" + table(["corner", "groups", "worst ns", "mean ns", "nominal ns", "limit ns", "status"], pair_rows)
    return text, misses


PORT_HEADER = ["level", "mode", "corner", "registers of", "clock", "count", "insertion min", "mean", "max",
               "skew", "from mean of", "worst offset", "budget", "port", "status"]


def port_rows(args, level, mode, corner, figures):
    """Rows of the port registers' clock arrivals in one session, and their misses."""
    periods = {entry["name"]: number(entry, "period") for entry in values(figures, "clock")}
    found = values(figures, "ports")
    if not found:
        raise CheckError("%s %s %s: no registers on port paths" % (level, mode, corner))
    rows = []
    misses = 0
    for entry in found:
        period = periods.get(entry["clock"])
        if period is None:
            raise CheckError("%s %s: clock %s has no period" % (level, mode, entry["clock"]))
        budget = max(args.skew_fraction * period, args.skew_floor)
        offset = number(entry, "worst_offset")
        good = abs(offset) <= budget
        misses += not good
        skew = number(entry, "max") - number(entry, "min")
        rows.append([level, mode, corner, entry["group"], entry["clock"], entry["registers"],
                     entry["min"], entry["mean"], entry["max"], "%.3f" % skew, entry["reference"],
                     "%+.3f" % offset, "%.2f" % budget, entry["port"], "ok" if good else "MISS"])
    return rows, misses


def check_port_clocks(args, out):
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    rows = []
    misses = 0
    for level in args.levels.split(","):
        results = sessions(args, out, level, modes, corners, ["ports"])
        for (mode, corner), (figures, seconds) in sorted(results.items()):
            level_rows, level_misses = port_rows(args, level, mode, corner, figures)
            rows += level_rows
            misses += level_misses
    return table(PORT_HEADER, rows), misses


def shift_rows(results, scope, mode, corner):
    """Worst setup and hold of one session, and their misses."""
    figures, seconds = results[(scope, mode, corner)]
    annotation = values(figures, "annotation")[0]
    unannotated = int(annotation["unannotated"]) + int(annotation["partial"])
    slacks = {entry["check"]: entry for entry in values(figures, "slack")}
    if set(slacks) != {"setup", "hold"}:
        raise CheckError("%s %s %s: setup or hold figures missing" % (scope, mode, corner))
    rows = []
    misses = 0
    for check in ("setup", "hold"):
        entry = slacks[check]
        good = int(entry["violators"]) == 0 and unannotated == 0
        misses += not good
        rows.append([scope, mode, corner, check, entry["worst"], entry["total"], entry["violators"], unannotated,
                     annotation["floating"], "%.0f" % seconds, "ok" if good else "MISS"])
    return rows, misses


def crossing_rows(args, figures, mode, corner):
    """Paths between shift groups as the SDC times them, and with the exceptions between clocks lifted."""
    groups = ["top"] + args.lanes.split(",")
    found = {}
    for entry in values(figures, "group_paths"):
        found[(entry["view"], entry["check"], entry["from"], entry["to"])] = entry
    views = ["sdc", "lifted"] if mode == "shift" else ["sdc"]
    if mode == "shift" and not values(figures, "lifted"):
        raise CheckError("shift %s: the exceptions between clocks were not lifted" % corner)
    rows = []
    paths = []
    empty = []
    misses = 0
    for view in views:
        for check in ("setup", "hold"):
            pairs = []
            for source in groups:
                for target in groups:
                    if source == target:
                        continue
                    entry = found.get((view, check, source, target))
                    if entry is None:
                        raise CheckError("%s %s %s: no %s figure from %s to %s" % (mode, corner, view, check,
                                                                                     source, target))
                    count = int(entry["endpoints"])
                    if count == 0:
                        pairs.append("%s>%s" % (source, target))
                        continue
                    worst = number(entry, "worst")
                    other = int(entry["other"])
                    other_worst = number(entry, "other_worst") if other else None
                    good = True
                    if view == "sdc":
                        good = worst >= 0
                        status = "ok" if good else "MISS"
                    else:
                        timed = found[("sdc", check, source, target)]
                        timed_other = int(timed.get("other", "0"))
                        # Shift leaves a scan flop's D unused, so a cut that hides
                        # only such pins hides nothing that shift uses.
                        if count == int(timed["endpoints"]):
                            status = "not cut"
                        elif other > timed_other:
                            good = other_worst >= 0
                            status = "cut, not scan D" if good else "MISS"
                        else:
                            status = "cut, scan D only"
                    misses += not good
                    rows.append([mode, corner, view, check, source, target, count, "%.3f" % worst, other,
                                 "%.3f" % other_worst if other else "-", status])
                    paths.append("%s %s %s %s %s>%s: %s -> %s" % (mode, corner, view, check, source, target,
                                                                  entry["start"], entry["end"]))
                    if other and entry["other_end"] != entry["end"]:
                        paths.append("%s %s %s %s %s>%s, worst not scan D: %s" % (
                            mode, corner, view, check, source, target, entry["other_end"]))
            if len(pairs) == len(groups) * (len(groups) - 1):
                empty.append("%s %s %s %s: no pair" % (mode, corner, view, check))
            elif pairs:
                empty.append("%s %s %s %s: %s" % (mode, corner, view, check, " ".join(pairs)))
    return rows, paths, empty, misses


def check_shift(args, out):
    corners = args.corners.split(",")
    levels = args.levels.split(",")
    modes = ("shift", "capture")
    sessions_out = os.path.join(out, "sessions")
    os.makedirs(sessions_out, exist_ok=True)
    # The flat sessions need both levels' parasitics.
    spefs = gather_spefs(args, sessions_out, LEVELS if "pelmo_rcc" in levels else ("rcc_lane",), corners)
    jobs = []
    for mode in modes:
        ports = ["ports"] if mode == "shift" else []
        for corner in corners:
            if "rcc_lane" in levels:
                jobs.append((("rcc_lane", mode, corner), lambda m=mode, c=corner, p=ports: session(
                    args, sessions_out, "rcc_lane", m, c, ["timing"] + p, spefs)))
            if "pelmo_rcc" in levels:
                jobs.append((("pelmo_rcc", mode, corner), lambda m=mode, c=corner: session(
                    args, sessions_out, "pelmo_rcc", m, c, ["timing"], spefs, lane_views=args.lane_views)))
                jobs.append((("flat", mode, corner), lambda m=mode, c=corner, p=ports: session(
                    args, sessions_out, "pelmo_rcc", m, c, ["timing", "groups"] + p, spefs, lift=m == "shift",
                    name="flat_%s_%s" % (m, c))))
    results = parallel(jobs, args.threads)

    misses = 0
    timing = []
    crossings = []
    paths = []
    empty = []
    ports = []
    for scope, mode, corner in sorted(results, key=lambda key: (["rcc_lane", "pelmo_rcc", "flat"].index(key[0]),
                                                                 modes.index(key[1]), corners.index(key[2]))):
        rows, count = shift_rows(results, scope, mode, corner)
        timing += rows
        misses += count
        figures = results[(scope, mode, corner)][0]
        if scope == "flat":
            rows, lines, pairs, count = crossing_rows(args, figures, mode, corner)
            crossings += rows
            paths += lines
            empty += pairs
            misses += count
        if mode == "shift" and scope != "pelmo_rcc":
            level = "rcc_lane" if scope == "rcc_lane" else "pelmo_rcc"
            rows, count = port_rows(args, level, mode, corner, figures)
            ports += rows
            misses += count

    texts = {
        "timing.txt": table(["scope", "mode", "corner", "check", "worst ns", "total ns", "violators", "unannotated",
                             "no load", "run s", "status"], timing),
        "port_clocks.txt": table(PORT_HEADER, ports) if ports else "",
    }
    if crossings:
        texts["crossings.txt"] = table(["mode", "corner", "view", "check", "from", "to", "endpoints", "worst ns",
                                        "not scan D", "worst not scan D ns", "status"], crossings)
        texts["crossings.txt"] += "\n\ngroup pairs without a path\n" + "\n".join(empty)
        texts["crossings.txt"] += "\n\nworst path of each pair\n" + "\n".join(paths)
    for name, text in texts.items():
        if text:
            with open(os.path.join(out, name), "w") as handle:
                handle.write(text + "\n")

    summary = ["worst slack by scope, mode and corner (timing.txt)"]
    summary.append(table(["scope", "mode", "corner", "check", "worst ns", "violators", "status"],
                         [[row[0], row[1], row[2], row[3], row[4], row[6], row[10]] for row in timing]))
    if crossings:
        summary.append("\nworst paths between shift groups (crossings.txt)")
        worst = {}
        missed = {}
        for row in crossings:
            key = tuple(row[:4])
            missed[key] = missed.get(key, 0) + (row[10] == "MISS")
            if key not in worst or float(row[7]) < float(worst[key][7]):
                worst[key] = row
        summary.append(table(["mode", "corner", "view", "check", "worst from", "to", "worst ns", "status",
                              "pairs missed"], [row[:6] + [row[7], row[10], missed[key]] for key, row in worst.items()]))
    if ports:
        summary.append("\nport registers under the stagger (port_clocks.txt)")
        summary.append(table(["level", "corner", "registers of", "clock", "worst offset", "budget", "status"],
                             [[row[0], row[2], row[3], row[4], row[11], row[12], row[14]] for row in ports]))
    return "\n".join(summary), misses


def odb_figures(args, path, out, name):
    need_file(path, "database")
    figures, _ = run([tool("openroad"), "-python", "-no_init", "-exit", ODB_FIGURES, path, args.stagger_pattern], {},
                     os.path.join(out, name + ".log"), [])
    result = {}
    for kind, entry in figures:
        if kind == "cells":
            result["cells_" + entry["kind"]] = entry
        else:
            result[kind] = entry
    for kind in ("outline", "area", "rows", "cells_hold", "cells_delay", "cells_stagger"):
        if kind not in result:
            raise CheckError("%s: no %s figures" % (path, kind))
    return result


def check_outline(args, out):
    rows = []
    misses = 0
    databases = {"rcc_lane": args.lane_odb, "pelmo_rcc": args.top_odb}
    for level in args.levels.split(","):
        figures = odb_figures(args, databases[level], out, "outline_" + level)
        area = figures["area"]
        free = number(area, "core_area") - number(area, "macro_area")
        if free <= 0:
            raise CheckError("%s: no core area outside the macros" % level)
        utilization = number(area, "cell_area") / free
        width = number(figures["outline"], "die_width")
        height = number(figures["outline"], "die_height")
        pair = 2 * number(figures["rows"], "height")
        # one row pair more or less in height, as seen in utilization
        step = utilization * width * pair / free
        if level == "rcc_lane":
            good = abs(utilization - args.utilization) <= args.utilization_tolerance
            target = "%.0f%% +- %.1f points (a row pair moves it %.2f)" % (
                100 * args.utilization, 100 * args.utilization_tolerance, 100 * step)
        else:
            good = True
            target = "reported"
        misses += not good
        rows.append([level, "utilization", "%.2f%%" % (100 * utilization),
                     "%.0f / (%.0f - %.0f) um2" % (number(area, "cell_area"), number(area, "core_area"),
                                                  number(area, "macro_area")),
                     target, "ok" if good else "MISS"])
        rows.append([level, "die", "%.2f x %.2f um" % (width, height), "ratio %.4f" % (width / height), "-", "ok"])
        if level == "pelmo_rcc":
            # The flow rounds the height to whole row pairs, so half a pair is as close as it can get.
            off = height - width / args.ratio
            good = abs(off) <= pair / 2 + 1e-6
            misses += not good
            rows.append([level, "outline %.0f:1" % args.ratio, "%+.2f um" % off, "height less width / %.0f" % args.ratio,
                         "within %.2f um (half a row pair)" % (pair / 2), "ok" if good else "MISS"])
    return table(["level", "figure", "value", "from", "target", "status"], rows), misses


def check_hold_area(args, out):
    rows = []
    misses = 0
    databases = {"rcc_lane": args.lane_odb, "pelmo_rcc": args.top_odb}
    for level in args.levels.split(","):
        figures = odb_figures(args, databases[level], out, "hold_area_" + level)
        cell_area = number(figures["area"], "cell_area")
        hold = figures["cells_hold"]
        delay = figures["cells_delay"]
        stagger = figures["cells_stagger"]
        total = number(hold, "area") + number(delay, "area")
        share = total / cell_area if cell_area else 0.0
        good = cell_area > 0 and share < args.hold_limit
        misses += not good
        rows.append([level, hold["count"], hold["area"], delay["count"], delay["area"], stagger["count"],
                     "%.0f" % cell_area, "%.2f%%" % (100 * share), "< %.0f%%" % (100 * args.hold_limit),
                     "ok" if good else "MISS"])
    return table(["level", "hold cells", "um2", "other delay cells", "um2", "stagger cells", "cell area um2",
                  "share", "limit", "status"], rows), misses


CHECKS = {
    "flat": check_flat,
    "outline": check_outline,
    "stagger": check_stagger,
    "hold-area": check_hold_area,
    "port-clocks": check_port_clocks,
    "shift": check_shift,
}


def main():
    parser = argparse.ArgumentParser(description="project checks on the final data of both levels")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--estimate", action="store_true",
                        help="allow a missing SPEF and estimate it from the level's placed database")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--levels", default="rcc_lane,pelmo_rcc")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--top-module", default="pelmo_rcc")
    parser.add_argument("--lane-module", default="rcc_lane")
    parser.add_argument("--lanes", default="u_lane0,u_lane1,u_lane2,u_lane3")
    parser.add_argument("--top-netlist", default="build/pelmo_rcc/6_final.v")
    parser.add_argument("--lane-netlist", default="build/rcc_lane/6_final.v")
    parser.add_argument("--top-spef", default="build/pelmo_rcc/6_final_{corner}.spef")
    parser.add_argument("--lane-spef", default="build/rcc_lane/6_final_{corner}.spef")
    parser.add_argument("--top-odb", default="build/pelmo_rcc/6_final.odb")
    parser.add_argument("--lane-odb", default="build/rcc_lane/6_final.odb")
    parser.add_argument("--lane-views", default="build/rcc_lane/rcc_lane_{corner}.lib")
    parser.add_argument("--sdc", default="constraints/{level}_{mode}.sdc")
    parser.add_argument("--paths", type=int, default=10, help="paths across a lane boundary in each report")
    parser.add_argument("--show", type=int, default=1, help="of those, printed for each mode, corner and check")
    parser.add_argument("--stagger-pattern", default="u_stagger.*")
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--min-separation", type=float, default=3.0)
    parser.add_argument("--hold-margin", type=float, default=0.05)
    parser.add_argument("--period", type=float, default=20.0)
    parser.add_argument("--skew-fraction", type=float, default=0.03)
    parser.add_argument("--skew-floor", type=float, default=0.5)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--ratio", type=float, default=4.0)
    parser.add_argument("--hold-limit", type=float, default=0.10)
    parser.add_argument("--report-only", action="store_true",
                        help="exit 0 when every figure was made, whatever the misses")
    args = parser.parse_args()

    if not 1 <= args.threads <= 2:
        parser.error("--threads must be 1 or 2")
    out = os.path.join(args.out, args.check)
    os.makedirs(out, exist_ok=True)
    started = time.time()
    try:
        text, misses = CHECKS[args.check](args, out)
    except CheckError as error:
        print("%s: ERROR %s" % (args.check, error))
        sys.exit(2)
    except Exception as error:
        print("%s: ERROR %s: %s" % (args.check, type(error).__name__, error))
        sys.exit(2)
    if args.estimate:
        text += "\n\nnote: --estimate was given, so missing SPEFs were estimated from placement"
    if args.report_only:
        verdict = "every figure made"
    else:
        verdict = "FAIL" if misses else "PASS"
    text += "\n\n%s: %s, %d misses, %.0f s" % (args.check, verdict, misses, time.time() - started)
    print(text)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    sys.exit(1 if misses and not args.report_only else 0)


if __name__ == "__main__":
    main()
