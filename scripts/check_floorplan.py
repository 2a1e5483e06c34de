# Floorplan and scan targets of the placed levels, run as: openroad -python -exit scripts/check_floorplan.py [options]
import argparse
import os
import re
import sys

import odb

FLOW_DIR = "flow"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The specification's targets. A setting or an option may be tighter than these, never looser.
SPEC_UTILIZATION = 0.52
SPEC_CHAIN_LIMIT = 3000
SPEC_OUTLINE_RATIO = 4.0
SPEC_MAX_CHANNEL = 40.0
SPEC_LANE_ORIENTATIONS = {"u_lane0": "R0", "u_lane1": "MX", "u_lane2": "MY", "u_lane3": "R180"}

failures = []


def settings_text(block):
    path = os.path.join(FLOW_DIR, block, "setup.tcl")
    if not os.path.exists(path):
        raise SystemExit("check_floorplan: %s not found" % path)
    return open(path).read()


def setting(block, name):
    text = settings_text(block)
    match = re.search(r"^set\s+%s\s+(.+)$" % name, text, re.MULTILINE)
    if not match:
        raise SystemExit("check_floorplan: %s has no setting %s" % (block, name))
    return match.group(1).strip()


def chain_setting(block):
    match = re.search(r"set scan_chains \{(.*?)\n\}", settings_text(block), re.DOTALL)
    if not match:
        raise SystemExit("check_floorplan: %s has no setting scan_chains" % block)
    return re.findall(r"\{(\S+) (\S+)\}", match.group(1))


def number_setting(block, name):
    value = setting(block, name)
    try:
        return float(value)
    except ValueError:
        raise SystemExit("check_floorplan: %s setting %s is not a number: %s" % (block, name, value))


def figure(name, value, good, target):
    status = "ok" if good else "MISS"
    print("%-34s %-14s %-26s %s" % (name, value, target, status))
    if not good:
        failures.append(name)


def load(path):
    if not os.path.exists(path):
        raise SystemExit("check_floorplan: %s not found" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def cell_area(block):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def pin_side(block, bterm):
    die = box_microns(block, block.getDieArea())
    box = box_microns(block, bterm.getBBox())
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get), box


def pin_layers(bterm):
    layers = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
    return layers


def ends_at(block, net, out_net):
    """The chain's last Q reaches scan_out straight or through an AND with test_mode."""
    if net == out_net:
        return True
    test_mode = block.findBTerm("test_mode")
    if net is None or test_mode is None:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith("sg13g2_and2_"):
            continue
        output = inst.findITerm("X").getNet()
        others = [other.getNet() for other in inst.getITerms()
                  if other.isInputSignal() and other.getMTerm().getName() != iterm.getMTerm().getName()]
        if output == out_net and others and all(other == test_mode.getNet() for other in others):
            return True
    return False


def check_chains(block, level, chains, limit, sync_prefixes):
    counts = []
    for scan_in, scan_out in chains:
        if block.findBTerm(scan_in) is None or block.findBTerm(scan_out) is None:
            figure("%s chain %s" % (level, scan_in), "no port", False, "ports %s and %s" % (scan_in, scan_out))
            continue
        net = block.findBTerm(scan_in).getNet()
        length = 0
        last = None
        seen = set()
        while net is not None:
            next_net = None
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() not in seen:
                    inst = iterm.getInst()
                    seen.add(inst.getName())
                    length += 1
                    last = inst.getName()
                    next_net = inst.findITerm("Q").getNet()
                    break
            net = next_net
        out_net = block.findBTerm(scan_out).getNet()
        reaches_out = last is not None and ends_at(block, block.findInst(last).findITerm("Q").getNet(), out_net)
        figure("%s chain %s" % (level, scan_in), length, 0 < length <= limit and reaches_out,
               "1..%d, ends at %s" % (limit, scan_out))
        ends_on_sync = last is not None and any(last.startswith(prefix) for prefix in sync_prefixes)
        figure("%s chain %s end" % (level, scan_in), "sync" if ends_on_sync else "plain", not ends_on_sync,
               "not a synchronizer")
        counts.append(length)
    return counts


def sync_prefixes(level, path):
    path = path or os.path.join("build", level, "1_synth_sync.txt")
    if not os.path.exists(path):
        raise SystemExit("check_floorplan: %s not found" % path)
    prefixes = []
    for line in open(path):
        if line.strip():
            prefixes.append(line.strip().replace("[", "\\[").replace("]", "\\]") + ".")
    return prefixes


def check_lane(path, args):
    database, block = load(path)
    utilization = args.lane_utilization if args.lane_utilization is not None else number_setting("rcc_lane", "target_utilization")
    figure("lane utilization target", "%.1f%%" % (100 * utilization), abs(utilization - SPEC_UTILIZATION) < 1e-6,
           "%.0f%%" % (100 * SPEC_UTILIZATION))
    # The placed cells already hold the scan flops and the placement's repair,
    # so the growth from there to the routed lane applies, not the one from the
    # synthesized netlist that sizes the floorplan (that one projected 55.3% for
    # a placement whose floorplan estimate was 52.0%).
    growth = number_setting("rcc_lane", "placed_area_growth")
    core = box_microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    sram_area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in srams)
    cells = cell_area(block)
    projected = cells * (1.0 + growth) / (core_area - sram_area)
    print("lane: %.0f um2 of cells, core %.0f um2, SRAMs %.0f um2" % (cells, core_area, sram_area))
    figure("lane utilization (projected)", "%.1f%%" % (100 * projected),
           abs(projected - utilization) <= args.tolerance,
           "%.0f%% +- %.0f points" % (100 * utilization, 100 * args.tolerance))

    # SRAMs: R0, flush with the north edge, pins on their south edge above the logic
    for inst in srams:
        box = box_microns(block, inst.getBBox())
        orient = inst.getOrient()
        figure("lane %s orientation" % inst.getName(), orient, orient == "R0", "R0")
        pin_low = min(box_microns(block, iterm.getBBox())[1] for iterm in inst.getITerms()
                      if iterm.getMTerm().getSigType() == "SIGNAL")
        figure("lane %s pin edge" % inst.getName(), "y %.2f" % pin_low, abs(pin_low - box[1]) < 1.0 and box[1] > core[1],
               "south edge, above logic")
        figure("lane %s at north edge" % inst.getName(), "%.2f" % (core[3] - box[3]), abs(core[3] - box[3]) < 0.01,
               "0 um")

    # keep-outs: no rows under an SRAM, blockages in the gaps, a partial band below the pins
    overlapping_rows = 0
    for row in block.getRows():
        row_box = box_microns(block, row.getBBox())
        for inst in srams:
            box = box_microns(block, inst.getBBox())
            if row_box[0] < box[2] and box[0] < row_box[2] and row_box[1] < box[3] and box[1] < row_box[3]:
                overlapping_rows += 1
    figure("lane rows under SRAMs", overlapping_rows, overlapping_rows == 0, "0")
    hard = [b for b in block.getBlockages() if b.getMaxDensity() in (0, 100)]
    partial = [b for b in block.getBlockages() if 0 < b.getMaxDensity() < 100]
    figure("lane hard blockages", len(hard), len(hard) >= len(srams) + 1, ">= %d" % (len(srams) + 1))
    figure("lane partial blockages", len(partial), len(partial) >= 1, ">= 1")

    # pins: signals on the south edge, the clock in the east half
    misplaced = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, box = pin_side(block, bterm)
        if side != "south" or (bterm.getName() == "clk" and box[0] < (core[0] + core[2]) / 2):
            misplaced += 1
    figure("lane pins off the south edge", misplaced, misplaced == 0, "0")

    # layers: signals up to Metal5, supply pins on TopMetal1
    top_layer = setting("rcc_lane", "max_routing_layer")
    figure("lane top routing layer", top_layer, top_layer == "Metal5", "Metal5")
    high = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
               and any(LAYER_ORDER.index(l) > LAYER_ORDER.index(top_layer) for l in pin_layers(bterm)))
    figure("lane signal pins above it", high, high == 0, "0")
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= pin_layers(bterm)
    figure("lane supply pin layers", ",".join(sorted(supply_layers)), supply_layers == {"TopMetal1"}, "TopMetal1")

    chains = chain_setting("rcc_lane")
    limit = int(number_setting("rcc_lane", "max_chain_length"))
    figure("lane chain limit", limit, limit <= SPEC_CHAIN_LIMIT, "<= %d" % SPEC_CHAIN_LIMIT)
    counts = check_chains(block, "lane", chains, limit, sync_prefixes("rcc_lane", args.lane_sync))
    figure("lane chain count", len(counts), len(counts) == 2, "2")


def check_top(path, args):
    database, block = load(path)
    die = box_microns(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    expected_ratio = args.outline_ratio if args.outline_ratio is not None else number_setting("pelmo_rcc", "outline_ratio")
    figure("top outline ratio target", "%.2f" % expected_ratio, abs(expected_ratio - SPEC_OUTLINE_RATIO) < 1e-6,
           "%.1f" % SPEC_OUTLINE_RATIO)
    figure("top outline", "%.1f x %.1f" % (width, height), True, "")
    figure("top outline ratio", "%.3f" % ratio, abs(ratio - expected_ratio) / expected_ratio <= 0.01,
           "%.1f +- 1%%" % expected_ratio)

    orientations = setting("pelmo_rcc", "lane_orientations").strip("{}").split()
    planned = dict(zip(orientations[0::2], orientations[1::2]))
    figure("top lane orientation setting", " ".join("%s %s" % item for item in sorted(planned.items())),
           planned == SPEC_LANE_ORIENTATIONS, "as the floorplan table")
    lanes = {}
    for name, orient in zip(orientations[0::2], orientations[1::2]):
        inst = block.findInst(name)
        if inst is None:
            figure("top %s" % name, "missing", False, orient)
            continue
        lanes[name] = box_microns(block, inst.getBBox())
        figure("top %s orientation" % name, inst.getOrient(), inst.getOrient() == orient, orient)
    if len(lanes) == 4:
        west = [lanes["u_lane0"], lanes["u_lane1"]]
        east = [lanes["u_lane2"], lanes["u_lane3"]]
        channel = min(box[0] for box in east) - max(box[2] for box in west)
        limit = args.max_channel if args.max_channel is not None else number_setting("pelmo_rcc", "max_channel")
        limit = min(limit, SPEC_MAX_CHANNEL)
        figure("top channel", "%.2f um" % channel, 0 <= channel <= limit, "<= %.0f um" % limit)
        spine = min(lanes["u_lane0"][1], lanes["u_lane2"][1]) - max(lanes["u_lane1"][3], lanes["u_lane3"][3])
        figure("top spine height", "%.2f um" % spine, spine > 0, "> 0 um")
        print("top: spine %.0f um between lane rows %.0f um high" % (spine, lanes["u_lane0"][3] - lanes["u_lane0"][1]))

    # pins by side
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, box = pin_side(block, bterm)
        if name.startswith(("ref_", "cam_")) or name == "clk_pixel":
            expected = "north"
        elif name.startswith(("res_", "sum_")):
            expected = "south"
        else:
            expected = "west"
        if side != expected:
            misplaced.append(name)
    figure("top pins on the wrong side", len(misplaced), not misplaced, "0")

    top_layer = setting("pelmo_rcc", "max_routing_layer")
    figure("top top routing layer", top_layer, top_layer == "TopMetal1", "TopMetal1")
    high = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
               and any(LAYER_ORDER.index(l) > LAYER_ORDER.index(top_layer) for l in pin_layers(bterm)))
    figure("top signal pins above it", high, high == 0, "0")

    chains = chain_setting("pelmo_rcc")
    limit = int(number_setting("pelmo_rcc", "max_chain_length"))
    figure("top chain limit", limit, limit <= SPEC_CHAIN_LIMIT, "<= %d" % SPEC_CHAIN_LIMIT)
    counts = check_chains(block, "top", chains, limit, sync_prefixes("pelmo_rcc", args.top_sync))
    figure("top chain count", len(counts), len(counts) == 2, "2")


def main():
    global FLOW_DIR
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="rcc_lane,pelmo_rcc")
    parser.add_argument("--lane-db", default="build/rcc_lane/3_1_gpl.odb")
    parser.add_argument("--top-db", default="build/pelmo_rcc/3_1_gpl.odb")
    parser.add_argument("--lane-utilization", type=float)
    parser.add_argument("--tolerance", type=float, default=0.03)
    parser.add_argument("--outline-ratio", type=float)
    parser.add_argument("--max-channel", type=float)
    parser.add_argument("--flow-dir", default=FLOW_DIR, help="folder of the block settings (<block>/setup.tcl)")
    parser.add_argument("--lane-sync", help="synchronizer list of the lane (default build/rcc_lane/1_synth_sync.txt)")
    parser.add_argument("--top-sync", help="synchronizer list of the top (default build/pelmo_rcc/1_synth_sync.txt)")
    args = parser.parse_args()
    FLOW_DIR = args.flow_dir

    levels = args.levels.split(",")
    if "rcc_lane" in levels:
        check_lane(args.lane_db, args)
    if "pelmo_rcc" in levels:
        check_top(args.top_db, args)
    if failures:
        print("check_floorplan: %d misses: %s" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("check_floorplan: all targets met")


main()
