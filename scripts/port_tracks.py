# TopMetal1 tracks, strap clearance, buffer columns and global-route turns of the top's north and south port nets
import argparse
import csv
import math

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="placed or global-routed top (4_cts.odb, 5_1_grt.odb)")
parser.add_argument("--csv", help="one row a port pin")
parser.add_argument("--gcell", type=float, default=7.2)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_top = die.yMax() / dbu

top_metal1 = tech.findLayer("TopMetal1")
width = top_metal1.getWidth() / dbu
spacing = top_metal1.getSpacing() / dbu
clearance = width / 2 + spacing
grid = [g for g in block.getTrackGrids() if g.getTechLayer().getName() == "TopMetal1"][0]
track_origin, track_count, track_step = grid.getGridPatternX(0)
track_origin /= dbu
track_step /= dbu
gcell = args.gcell


def um(value):
    return value / dbu


# lanes
lanes = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        lanes.append((inst.getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()), inst))
lanes.sort(key=lambda lane: (lane[2], lane[1]))

# TopMetal1 shapes: lane supply pins and the top's own special wires
def place(inst, box):
    outline = inst.getBBox()
    master = inst.getMaster()
    x0, x1 = box.xMin(), box.xMax()
    y0, y1 = box.yMin(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = master.getWidth() - x1, master.getWidth() - x0
    if orient in ("MX", "R180"):
        y0, y1 = master.getHeight() - y1, master.getHeight() - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"orientation {orient} of {inst.getName()}")
    return um(outline.xMin() + x0), um(outline.yMin() + y0), um(outline.xMin() + x1), um(outline.yMin() + y1)


shapes = []
for name, x0, y0, x1, y1, inst in lanes:
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "TopMetal1":
                    continue
                shapes.append(("lane " + mterm.getSigType(), *place(inst, box)))
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                continue
            if sbox.getTechLayer().getName() != "TopMetal1":
                continue
            shapes.append(("top " + net.getName(), um(sbox.xMin()), um(sbox.yMin()), um(sbox.xMax()), um(sbox.yMax())))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "TopMetal1":
        shapes.append(("obstruction", um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))


def lane_at(x, north):
    for lane in lanes:
        if lane[1] <= x < lane[3] and ((lane[4] >= die_top - 1) == north):
            return lane
    return None


def blocking(x, y_low, y_high):
    found = []
    for shape in shapes:
        kind, x0, y0, x1, y1 = shape
        if y1 <= y_low or y0 >= y_high:
            continue
        if x + clearance > x0 and x - clearance < x1:
            found.append(shape)
    return found


def free_tracks(x_low, x_high, y_low, y_high):
    first = math.ceil((x_low - track_origin) / track_step - 1e-9)
    last = math.floor((x_high - track_origin) / track_step - 1e-9)
    free = []
    for index in range(first, last + 1):
        x = track_origin + index * track_step
        if x_low <= x < x_high and not blocking(x, y_low, y_high):
            free.append(x)
    return free


def column_clear(column, y_low, y_high):
    low, high = column * gcell, (column + 1) * gcell
    return not any(shape[1] < high and shape[3] > low for shape in shapes if not (shape[4] <= y_low or shape[2] >= y_high))


# port pins on the north and south edges
ports = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if box.yMax() == die.yMax() or box.yMin() == die.yMin():
            ports.append((bterm, box))
            break


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


rows = []
for bterm, box in sorted(ports, key=lambda item: item[1].xMin()):
    north = box.yMax() == die.yMax()
    x = um(box.xMin() + box.xMax()) / 2
    column = math.floor(x / gcell)
    lane = lane_at(x, north)
    net = bterm.getNet()
    buffers = [iterm for iterm in net.getITerms() if is_buffer(iterm.getInst())]
    others = [iterm for iterm in net.getITerms() if not is_buffer(iterm.getInst())]
    row = {
        "port": bterm.getName(),
        "edge": "N" if north else "S",
        "x": round(x, 3),
        "on_track": abs((x - track_origin) / track_step - round((x - track_origin) / track_step)) < 1e-6,
        "lane": lane[0] if lane else "channel",
        "column": column,
        "sinks": len(net.getITerms()),
        "other_pins": " ".join(iterm.getInst().getMaster().getName() + "/" + iterm.getMTerm().getName() for iterm in others),
    }
    if lane:
        y_low, y_high = lane[2], lane[4]
    else:
        y_low, y_high = (die_top - 741.0, die_top) if north else (0.0, 741.0)
    hits = blocking(x, y_low, y_high)
    row["track_blocked_by"] = " ".join(sorted({hit[0] for hit in hits}))
    nearest = min((max(shape[1] - x, x - shape[3]) for shape in shapes if not (shape[4] <= y_low or shape[2] >= y_high)), default=1e9)
    row["strap_gap"] = round(nearest - width / 2, 3)
    column_free = free_tracks(column * gcell, (column + 1) * gcell, y_low, y_high)
    row["column_tracks"] = len(free_tracks(column * gcell, (column + 1) * gcell, -1e9, -1e9 + 1))
    row["column_free_tracks"] = len(column_free)
    if len(buffers) == 1:
        iterm = buffers[0]
        buffer = iterm.getInst()
        pin_box = iterm.getBBox()
        buffer_x = um(pin_box.xMin() + pin_box.xMax()) / 2
        row["buffer"] = buffer.getName()
        row["buffer_master"] = buffer.getMaster().getName()
        row["buffer_x"] = round(buffer_x, 3)
        row["buffer_y"] = round(um(buffer.getBBox().yMin()), 3)
        row["buffer_offset"] = round(buffer_x - x, 3)
        row["buffer_columns_off"] = math.floor(buffer_x / gcell) - column
        # the track's run from the lane edge down to the buffer row
        if north:
            spine_low, spine_high = um(buffer.getBBox().yMin()), y_low
        else:
            spine_low, spine_high = y_high, um(buffer.getBBox().yMax())
        row["spine_blocked_by"] = " ".join(sorted({hit[0] for hit in blocking(x, spine_low, spine_high)}))
    else:
        row["buffer"] = "" if not buffers else "several"

    # guides over a lane, past the gcell row on its spine edge
    guides = list(net.getGuides())
    band_low, band_high = (y_low + gcell, die_top) if north else (0.0, y_high - gcell)
    edge_lanes = [lane for lane in lanes if (lane[4] >= die_top - 1) == north]
    sideways = 0
    over_lane = {}
    top_columns = set()
    for guide in guides:
        rect = guide.getBox()
        layer = guide.getLayer().getName()
        gx0, gy0, gx1, gy1 = um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())
        if gy1 <= band_low or gy0 >= band_high:
            continue
        if not any(gx1 > lane[1] and gx0 < lane[3] for lane in edge_lanes):
            continue
        over_lane[layer] = over_lane.get(layer, 0) + 1
        if layer == "TopMetal1":
            top_columns.update(range(round(gx0 / gcell), round(gx1 / gcell)))
        if layer in ("Metal3", "Metal5") and gx1 - gx0 > gcell + 1e-6:
            sideways += round((gx1 - gx0) / gcell) - 1
    row["guides"] = len(guides)
    row["lane_guides"] = " ".join(f"{layer}:{count}" for layer, count in sorted(over_lane.items()))
    row["lane_sideways_gcells"] = sideways
    row["lane_top_columns"] = len(top_columns)
    row["straight"] = bool(guides) and set(over_lane) <= {"TopMetal1"} and len(top_columns) <= 1
    rows.append(row)

if args.csv:
    fields = []
    for row in rows:
        for key in row:
            if key not in fields:
                fields.append(key)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)

# summary
for edge in ("N", "S"):
    group = [row for row in rows if row["edge"] == edge]
    xs = [row["x"] for row in group]
    print(f"{edge}: {len(group)} pins, x {min(xs):.2f} to {max(xs):.2f} um")
    print(f"  off the 3.28 um track grid: {sum(not row['on_track'] for row in group)}")
    print(f"  track blocked across the lane: {sum(bool(row['track_blocked_by']) for row in group)}")
    print(f"  column with no free track: {sum(row['column_free_tracks'] == 0 for row in group)}")
    columns = {}
    for row in group:
        columns.setdefault(row["column"], []).append(row)
    crowded = [c for c, members in columns.items() if len(members) > members[0]["column_free_tracks"]]
    print(f"  columns: {len(columns)}, with more pins than free tracks: {len(crowded)}")
    shared = sum(1 for members in columns.values() if len(members) > 1)
    print(f"  columns holding two or more pins: {shared}")
    buffered = [row for row in group if row.get("buffer") not in ("", "several", None)]
    print(f"  buffers: {len(buffered)}, in the pin's column: {sum(row['buffer_columns_off'] == 0 for row in buffered)}")
    offs = {}
    for row in buffered:
        offs[row["buffer_columns_off"]] = offs.get(row["buffer_columns_off"], 0) + 1
    print("  columns off:", dict(sorted(offs.items())))
    masters = {}
    for row in buffered:
        masters[row["buffer_master"]] = masters.get(row["buffer_master"], 0) + 1
    print("  buffer masters:", masters)
    print(f"  spine run blocked: {sum(bool(row.get('spine_blocked_by')) for row in buffered)}")
    routed = [row for row in group if row["guides"]]
    print(f"  guided: {len(routed)}, straight over the lane: {sum(row['straight'] for row in routed)}, "
          f"sideways gcells over the lane: {sum(row['lane_sideways_gcells'] for row in routed)}")
    on = [row for row in routed if row.get("buffer_columns_off") == 0]
    print(f"    buffer in the column: {len(on)}, straight {sum(row['straight'] for row in on)}")
    off = [row for row in routed if row.get("buffer_columns_off") not in (0, None)]
    print(f"    buffer off the column: {len(off)}, straight {sum(row['straight'] for row in off)}")

# corridor: free tracks and strap-clear columns between the straps around each edge's pins
for edge in ("N", "S"):
    group = [row for row in rows if row["edge"] == edge]
    lane = lane_at(group[0]["x"], edge == "N")
    y_low, y_high = lane[2], lane[4]
    edges = sorted({value for shape in shapes if not (shape[4] <= y_low or shape[2] >= y_high) for value in (shape[1], shape[3])})
    low = max(value for value in edges if value < min(row["x"] for row in group))
    high = min(value for value in edges if value > max(row["x"] for row in group))
    free = free_tracks(low, high, y_low, y_high)
    clear = [x for x in free if column_clear(math.floor(x / gcell), y_low, y_high)]
    print(f"{edge}: corridor {low:.2f} to {high:.2f} um, {len(free)} free tracks, "
          f"{len(clear)} in {len({math.floor(x / gcell) for x in clear})} strap-clear columns, {len(group)} pins")
