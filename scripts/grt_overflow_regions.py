#!/usr/bin/env python3
# Overflowing gcells of a top global-route congestion report by region (spine, lanes near the die edge, channel) and port nets
import collections
import re
import sys

DIE_TOP = 2010.96
SOUTH_LANE_TOP = 740.88
NORTH_LANE_BOTTOM = 1270.08
CHANNEL = (4003.68, 4043.52)
EDGE_BAND = 300.0
PORT = re.compile(r"^(cam_|ref_|res_|sum_|clk_pixel)")
ENTRY = re.compile(r"violation type: (\S+) congestion\n\tsrcs: (.*?)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
                   r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def region(x, y):
    if SOUTH_LANE_TOP < y < NORTH_LANE_BOTTOM:
        return "spine"
    if CHANNEL[0] < x < CHANNEL[1]:
        return "channel"
    if y < EDGE_BAND or y > DIE_TOP - EDGE_BAND:
        return "lane, die edge"
    return "lane, inner"


for path in sys.argv[1:]:
    with open(path) as handle:
        entries = ENTRY.findall(handle.read())
    gcells = collections.Counter()
    overflow = collections.Counter()
    ported = collections.Counter()
    for direction, sources, capacity, usage, over, x0, y0, x1, y1 in entries:
        key = (direction, region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
        gcells[key] += 1
        overflow[key] += int(over)
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        if any(PORT.match(net) for net in nets):
            ported[key] += 1
    print(f"{path}: {len(entries)} gcells, overflow {sum(overflow.values())}")
    for key in sorted(gcells):
        print(f"  {key[0]:<10} {key[1]:<15} gcells {gcells[key]:5d}  overflow {overflow[key]:5d}  with a port net {ported[key]:5d}")
