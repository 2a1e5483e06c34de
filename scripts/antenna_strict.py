"""Antenna check of a streamed layout, with the metal and gates inside its macros and blocks.

check_antennas sees neither, and the kit's antenna deck counts any diode on a net, even one
that only a higher metal joins. This check runs the kit's deck with three changes, made here
on a copy in the output folder at each run (the kit's file is not changed or kept):
  - the net-wide diode flag is always 0;
  - each layer's ratio is taken with the diffusion (a driver or diode) joined by that layer and
    the layers under it;
  - a layer's ratio counts as 0 where that diffusion is over 0.16 um2 (Ant.g).
So a marker Ant.b_<layer> is a gate whose metal up to that layer, summed up the layers, is at
or over 200 times its area with no driver or diode joined below it.

Exit 0: no marker. Exit 1: markers, each printed. Exit 2: the check could not run or its
report could not be read.

  python3 scripts/antenna_strict.py --gds build/rcc_lane/6_final.gds --top rcc_lane --out DIR
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

EDITS = [
    # (pattern, replacement, lines it must change)
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"antenna-strict: {message}")
    sys.exit(2)


def make_deck(kit_dir, out):
    source = kit_dir / "antenna.drc"
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    text = source.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's deck changed: '{pattern}' found {count} times, expected {expected}")
    # the deck finds its rule values beside itself
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{kit_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck changed: script_dir found {count} times, expected 1")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {report} not read: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None:
        fail(f"report {report} has no categories or items section")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            fail(f"unread item in {report}")
        markers.append((category, values))
    return markers


def marker_place(values):
    """The first point of the marker's shape, in um."""
    for value in values:
        match = re.search(r"\((-?[\d.]+),(-?[\d.]+)", value)
        if match:
            return f"({float(match.group(1)):.3f}, {float(match.group(2)):.3f})"
    return "(no place)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=40, help="markers printed at most")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_dir = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    gds = Path(args.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        fail(f"no layout at {gds}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = make_deck(kit_dir, out)
    report = out / "antenna.lyrdb"
    if report.exists():
        report.unlink()
    log = out / "antenna.log"
    with open(log, "w") as handle:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}",
                                 "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
                                 "-rd", f"log={(out / 'antenna_deck.log').resolve()}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout exited {status}, see {log}")
    if not report.is_file():
        fail(f"klayout wrote no report, see {log}")
    markers = read_report(report)
    if not markers:
        print(f"antenna-strict: {args.top}: no marker ({report})")
        return 0
    counts = {}
    for category, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    print(f"antenna-strict: {args.top}: {len(markers)} markers: "
          + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    for category, values in markers[:args.limit]:
        print(f"  {category} at {marker_place(values)}")
    if len(markers) > args.limit:
        print(f"  and {len(markers) - args.limit} more, in {report}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
