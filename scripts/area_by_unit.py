#!/usr/bin/env python3
# Cells, flops and area of each RTL module from synthesis: python3 scripts/area_by_unit.py [--out build/area]
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
LEVELS = ("rcc_lane", "pelmo_rcc")
FLATTEN = "synth -flatten -top $design_top -run :fine"
HIERARCHY = "synth -top $design_top -run :fine"
SRAMS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist")


class AreaError(Exception):
    pass


def kit_paths():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    if not flow_home or not pdk_root:
        raise AreaError("FLOW_HOME and PDK_ROOT must be set, as for the flow")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    srams = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    return platform, srams


def cell_areas(platform, srams):
    # footprints from the kit LEF files, as the floorplan counts them
    files = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    files += [os.path.join(srams, "lef", "%s.lef" % name) for name in SRAMS]
    areas = {}
    for path in files:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if found and cell is not None:
                    areas[cell] = float(found.group(1)) * float(found.group(2))
                    cell = None
    if not areas:
        raise AreaError("no cell sizes found in %s" % ", ".join(files))
    return areas


def rtl_files():
    folder = os.path.join(ROOT, "rtl")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".sv") and name != "rcc_pkg.sv")
    return " ".join(os.path.join(folder, name) for name in ["rcc_pkg.sv"] + names)


def synthesize(level, variant, out, platform, srams):
    folder = os.path.join(out, level, variant)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, "flow", "lib", "synth.tcl")) as handle:
        script = handle.read()

    # the flow's own script, without the flattening for the per-module run
    if script.count(FLATTEN) != 1:
        raise AreaError("flow/lib/synth.tcl no longer holds '%s' exactly once" % FLATTEN)
    if variant == "hierarchy":
        script = script.replace(FLATTEN, HIERARCHY)
    script += "\ntee -q -o $build_dir/stat.json stat -json\n"
    script_path = os.path.join(folder, "synth.tcl")
    with open(script_path, "w") as handle:
        handle.write(script)

    env = dict(os.environ)
    env.update({
        "BLOCK": level,
        "FLOW_DIR": os.path.join(ROOT, "flow"),
        "BUILD_DIR": folder,
        "LANE_BUILD_DIR": os.path.join(out, "rcc_lane", variant),
        "PLATFORM_DIR": platform,
        "SRAM_DIR": srams,
        "RTL_FILES": rtl_files(),
    })
    log = os.path.join(folder, "synth.log")
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-c", script_path], stdout=handle, stderr=subprocess.STDOUT, env=env)
    if status != 0:
        raise AreaError("%s %s synthesis failed, see %s" % (level, variant, log))
    with open(os.path.join(folder, "stat.json")) as handle:
        modules = json.load(handle)["modules"]
    return {name.lstrip("\\"): module for name, module in modules.items()}


def local_figures(module, modules, areas):
    # the module's own cells as the floorplan counts them: no ABC buffers,
    # macros apart, submodules and the hardened lane left out
    cells = flops = 0
    area = macro_area = 0.0
    for kind, count in module["num_cells_by_type"].items():
        kind = kind.lstrip("\\")
        if kind in modules:
            continue
        if kind not in areas:
            if kind.startswith(("sg13g2_", "RM_IHPSG13")):
                raise AreaError("no size for %s in the kit LEF files" % kind)
            continue
        if kind in SRAMS:
            macro_area += count * areas[kind]
        elif not kind.startswith("sg13g2_buf_"):
            cells += count
            flops += count * ("df" in kind)
            area += count * areas[kind]
    return cells, flops, area, macro_area


def module_rows(level, modules, areas):
    if level not in modules:
        raise AreaError("%s: no module %s in the statistics" % (level, level))
    rows = {}
    for name, module in modules.items():
        base, _, path = name.partition("$")
        cells, flops, area, macro_area = local_figures(module, modules, areas)
        row = rows.setdefault(base, {"paths": [], "cells": 0, "flops": 0, "area": 0.0, "macro": 0.0})
        row["paths"].append(path.split(".", 1)[1] if "." in path else "")
        row["cells"] += cells
        row["flops"] += flops
        row["area"] += area
        row["macro"] += macro_area
    return rows


def where(paths):
    paths = [path for path in paths if path]
    if not paths:
        return "own logic of the level"
    if len(paths) > 3:
        return "%d instances" % len(paths)
    return ", ".join("``%s``" % path for path in sorted(paths))


def rst_table(level, rows, flat):
    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "flops", "area", "macro")}
    lines = [".. list-table:: %s" % level, "   :header-rows: 1", "",
             "   * - module", "     - instances", "     - cells", "     - flops", "     - area (µm²)",
             "     - share"]
    for base, row in sorted(rows.items(), key=lambda item: -item[1]["area"]):
        if row["cells"] == 0:
            continue
        lines += ["   * - ``%s``" % base, "     - %s" % where(row["paths"]),
                  "     - {:,}".format(row["cells"]), "     - {:,}".format(row["flops"]),
                  "     - {:,.0f}".format(row["area"]), "     - {:.1f}%".format(100.0 * row["area"] / total["area"])]
    lines += ["   * - sum, hierarchy kept", "     -", "     - {:,}".format(total["cells"]),
              "     - {:,}".format(total["flops"]), "     - {:,.0f}".format(total["area"]), "     - 100%"]
    lines += ["   * - flow's synthesis, flattened", "     -", "     - {:,}".format(flat[0]),
              "     - {:,}".format(flat[1]), "     - {:,.0f}".format(flat[2]),
              "     - {:.1f}%".format(100.0 * flat[2] / total["area"])]
    return "\n".join(lines) + "\n", total


def main():
    parser = argparse.ArgumentParser(description="per-module cells and area of both levels from synthesis")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "area"))
    parser.add_argument("--levels", default=",".join(LEVELS))
    args = parser.parse_args()

    text = []
    try:
        platform, srams = kit_paths()
        areas = cell_areas(platform, srams)
        for level in args.levels.split(","):
            hierarchy = synthesize(level, "hierarchy", args.out, platform, srams)
            flat = synthesize(level, "flat", args.out, platform, srams)
            if level not in flat:
                raise AreaError("%s: no module %s in the flattened statistics" % (level, level))
            flat_figures = local_figures(flat[level], flat, areas)
            table, total = rst_table(level, module_rows(level, hierarchy, areas), flat_figures)
            text.append(table)
            print("area: %s flattened %d cells, %d flops, %.0f um2; hierarchy kept %d cells, %d flops, %.0f um2; "
                  "macros %.0f um2" % (level, flat_figures[0], flat_figures[1], flat_figures[2], total["cells"],
                                       total["flops"], total["area"], total["macro"]))
    except (AreaError, OSError, KeyError, ValueError) as error:
        print("area: ERROR %s" % error)
        sys.exit(2)
    table = os.path.join(args.out, "area_by_unit.rst")
    with open(table, "w") as handle:
        handle.write("\n".join(text))
    print("area: table written to %s" % table)


main()
