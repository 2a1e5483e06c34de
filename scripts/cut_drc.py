"""The kit's DRC decks on the areas of a merged layout where a block's metal and fill meet its parent's.

Sign-off's DRC of a parent reads each hardened block from its own run, so the rules between the
block's shapes and the parent's (fill over the block, wires and fill along its edges and at its
corners) are not checked there, and the extra rules (the kit's sg13g2_maximal deck) are left out
of a large design. This check cuts, from the merged GDS, one area for each instance of the block:
the block's bounding box grown by --cut um on each side. It runs on each cut the kit's
ihp-sg13g2.drc (table main) and sg13g2_maximal.drc, as the kit's own runner calls them, and judges
every marker that touches the block's box grown by --judge um. Two kinds of marker are counted
and listed, not judged: one wholly outside that box lies within (cut - judge) um of the cut's
edge, where the cut itself makes shapes that the layout does not have; and one that the block
has on its own (the same rule and box when both decks run on the block's cell alone, placed at
each instance) is the block's, judged by the block's own sign-off, or the kit's for its SRAMs.

Not run here: the kit's density deck (density is a measure of the whole die, which a cut does
not have) and its antenna deck (see scripts/antenna_strict.py).

Exit 0: no judged marker on any cut. Exit 1: judged markers, each rule counted and the first
places printed. Exit 2: the check could not run (no layout, no block instance, a deck that
exited with an error or wrote no report, a report that could not be read).

  python3 scripts/cut_drc.py --gds build/pelmo_rcc/6_final.gds --top pelmo_rcc \\
      --block rcc_lane --out build/checks/cut_drc/pelmo_rcc --threads 4
"""
import argparse
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECKS = [
    # (name, deck below the kit's drc folder, tables)
    ("main", "ihp-sg13g2.drc", "main"),
    ("maximal", "rule_decks/sg13g2_maximal.drc", "sg13g2_maximal"),
]


def fail(message):
    print(f"cut-drc: {message}")
    sys.exit(2)


def cut_areas(layout, top, block, cut):
    """One box per instance of a block (a list of cell names) in the top cell, grown by cut um; with the block's box."""
    areas = []
    for inst in top.each_inst():
        if inst.cell.name not in block:
            continue
        box = inst.dbbox()
        areas.append((inst.cell.name, box, box.enlarged(cut, cut)))
    return areas


def own_markers(layout, top, areas, block, out, klayout, drc_dir, threads):
    """The markers that each block has on its own: both decks on each block cell alone, each
    marker placed at every instance, as {(deck, rule): set of boxes rounded to 1 nm}."""
    own = {}
    for name in sorted({area[0] for area in areas}):
        cell = layout.cell(name)
        path = out / f"own_{name}.gds"
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.add_cell(cell.cell_index())
        layout.write(str(path), options)
        instances = [inst.dcplx_trans for inst in top.each_inst() if inst.cell.name == name]
        for deck_name, deck, tables in DECKS:
            report = out / f"own_{name}_{deck_name}.lyrdb"
            log = out / f"own_{name}_{deck_name}.log"
            markers = run_deck(klayout, drc_dir, deck, tables, path, name, report, log, threads)
            print(f"cut-drc: {name} alone: {deck_name}: {len(markers)} markers", flush=True)
            for rule, box in markers:
                for trans in instances:
                    own.setdefault((deck_name, rule), set()).add(rounded(trans * box))
    return own


def rounded(box):
    return (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def write_cut(layout, top, box, path, name):
    """Writes the part of the top cell inside box to path, as a cell called name."""
    index = layout.clip(top.cell_index(), box)
    cell = layout.cell(index)
    cell.name = name
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.add_cell(index)
    layout.write(str(path), options)
    # only the cut's own cell goes: its children are the layout's cells, which the next cut needs
    layout.delete_cell(index)


def read_report(report, top_name):
    """Each marker of a report as (rule, box in the top cell's um), one per placement of its cell."""
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        fail(f"report {report} not read: {error}")
    placements = {}

    def placed(cell_id, depth=0):
        if cell_id in placements:
            return placements[cell_id]
        cell = database.cell_by_id(cell_id)
        if cell is None or depth > 64:
            fail(f"report {report}: a marker's cell cannot be placed in {top_name}")
        references = list(cell.each_reference())
        if cell.name() == top_name:
            result = [db.DCplxTrans()]
        elif not references:
            fail(f"report {report}: cell {cell.name()} is neither {top_name} nor placed in it")
        else:
            result = []
            for reference in references:
                for outer in placed(reference.parent_cell_id, depth + 1):
                    result.append(outer * reference.trans)
        placements[cell_id] = result
        return result

    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        if category is None:
            fail(f"report {report}: a marker without a rule")
        box = db.DBox()
        for value in item.each_value():
            shape = None
            for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                              ("is_edge", "edge"), ("is_path", "path")):
                if getattr(value, test)():
                    shape = getattr(value, get)()
                    break
            if shape is not None:
                box += shape.bbox()
        if box.empty():
            fail(f"report {report}: a {category.name()} marker has no shape")
        for trans in placed(item.cell_id()):
            markers.append((category.name(), trans * box))
    return markers


def run_deck(klayout, drc_dir, deck, tables, gds, cell, report, log, threads):
    default_json = drc_dir / "rule_decks" / "sg13g2_tech_default.json"
    if not default_json.is_file():
        fail(f"no rule values at {default_json}")
    switches = {
        "input": gds.resolve(), "topcell": cell, "report": report.resolve(), "log": log.resolve(),
        "run_mode": "deep", "threads": threads, "drc_json": default_json,
        "drc_json_default": default_json, "precheck_drc": "false", "disable_extra_rules": "false",
        "no_feol": "false", "no_beol": "false", "no_offgrid": "false", "no_angle": "false",
        "no_forbidden": "false", "no_pin": "false", "no_recommended": "false", "tables": tables,
    }
    command = [klayout, "-b", "-r", str(drc_dir / deck)]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    if report.exists():
        report.unlink()
    with open(log.with_suffix(".out"), "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout exited {status} on {deck} for {cell}, see {log.with_suffix('.out')}")
    if not report.is_file():
        fail(f"klayout wrote no report for {deck} on {cell}, see {log.with_suffix('.out')}")
    return read_report(report, cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, action="append",
                        help="a hardened block's or macro's cell name (repeat for more)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=float, default=50.0, help="um the cut reaches past the block")
    parser.add_argument("--judge", type=float, default=10.0, help="um past the block that is judged")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=20, help="places printed at most per rule")
    args = parser.parse_args()
    if not 0 <= args.judge < args.cut:
        fail("--judge must be at least 0 and under --cut")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    drc_dir = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
    for _, deck, _ in DECKS:
        if not (drc_dir / deck).is_file():
            fail(f"no deck at {drc_dir / deck}")
    klayout = "klayout"
    gds = Path(args.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        fail(f"no layout at {gds}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {gds}")
    areas = cut_areas(layout, top, args.block, args.cut)
    blocks = " or ".join(args.block)
    if not areas:
        fail(f"no instance of {blocks} in {args.top}")

    own = own_markers(layout, top, areas, args.block, out, klayout, drc_dir, args.threads)
    judged = {}
    places = {}
    unjudged = {}
    block_own = {}
    for number, (block_name, block_box, cut_box) in enumerate(areas):
        name = f"cut{number}"
        path = out / f"{name}.gds"
        write_cut(layout, top, cut_box, path, name)
        judge_box = block_box.enlarged(args.judge, args.judge)
        print(f"cut-drc: {name}: {block_name} at {block_box}, cut {cut_box}, judged {judge_box}",
              flush=True)
        for deck_name, deck, tables in DECKS:
            report = out / f"{name}_{deck_name}.lyrdb"
            log = out / f"{name}_{deck_name}.log"
            markers = run_deck(klayout, drc_dir, deck, tables, path, name, report, log, args.threads)
            counted = 0
            for rule, box in markers:
                if rounded(box) in own.get((deck_name, rule), ()):
                    key = (deck_name, rule)
                    block_own[key] = block_own.get(key, 0) + 1
                elif box.touches(judge_box):
                    key = (deck_name, rule)
                    judged[key] = judged.get(key, 0) + 1
                    places.setdefault(key, []).append((name, box.center()))
                    counted += 1
                else:
                    key = (deck_name, rule)
                    unjudged[key] = unjudged.get(key, 0) + 1
            print(f"cut-drc: {name}: {deck_name}: {len(markers)} markers, {counted} judged",
                  flush=True)

    for (deck_name, rule), count in sorted(block_own.items()):
        print(f"cut-drc: the block's own (the same marker on the block alone): {deck_name} {rule} {count}")
    for (deck_name, rule), count in sorted(unjudged.items()):
        print(f"cut-drc: not judged (within {args.cut - args.judge:g} um of a cut's edge): "
              f"{deck_name} {rule} {count}")
    if not judged:
        print(f"cut-drc: {args.top}: no judged marker on {len(areas)} cuts around {blocks}")
        return 0
    total = sum(judged.values())
    print(f"cut-drc: {args.top}: {total} judged markers on {len(areas)} cuts around {blocks}")
    for key, count in sorted(judged.items()):
        deck_name, rule = key
        print(f"  {deck_name} {rule}: {count}")
        for name, point in places[key][:args.limit]:
            print(f"    {rule} at ({point.x:.3f}, {point.y:.3f}) in {name}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a check that did not run, never a pass or a marker
        print(f"cut-drc: stopped by {type(error).__name__}: {error}")
        sys.exit(2)
