#!/usr/bin/env python3
"""Figures that size the top's spine, edge strips and channels, from a routed top DEF."""

import argparse
import collections
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    segments = []
    section = None
    net = None
    component_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS" or words[0] == "SPECIALNETS":
                section = words[0].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "components" and words[0] == "-":
                match = component_pattern.match(line)
                if match:
                    components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                text = line
                routed = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", text)
                if routed and net:
                    layer = routed.group(1)
                    points = point_pattern.findall(routed.group(2))
                    previous = None
                    for x_text, y_text in points:
                        x = previous[0] if x_text == "*" else int(x_text)
                        y = previous[1] if y_text == "*" else int(y_text)
                        if previous:
                            segments.append((net, layer, previous[0], previous[1], x, y))
                        previous = (x, y)
    if units is None or die is None:
        sys.exit("top_outline_figures: no UNITS or DIEAREA in " + path)
    return units, die, components, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--bin", type=float, default=60.0, help="length of a spine bin in um")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef_files)
    units, die, components, segments = read_def(arguments.def_file)
    sectors = {}
    for name, master, x, y in components:
        if master == "topo_sector":
            width, height = sizes[master]
            sectors[name] = (x / units, y / units, x / units + width, y / units + height)
    if len(sectors) != 8:
        sys.exit("top_outline_figures: %d sectors found, 8 expected" % len(sectors))
    die_ux = die[2] / units
    die_uy = die[3] / units
    north_ly = min(box[1] for name, box in sectors.items() if int(name[-1]) < 4)
    north_uy = max(box[3] for name, box in sectors.items() if int(name[-1]) < 4)
    south_ly = min(box[1] for name, box in sectors.items() if int(name[-1]) >= 4)
    south_uy = max(box[3] for name, box in sectors.items() if int(name[-1]) >= 4)
    columns = sorted((sectors["u_sector%d" % column][0], sectors["u_sector%d" % column][2]) for column in range(4))
    channels = [(columns[index][1], columns[index + 1][0]) for index in range(3)]
    zones = {
        "south strip": (0.0, south_ly),
        "spine": (south_uy, north_ly),
        "north strip": (north_uy, die_uy),
    }
    print("die %.3f x %.3f um, spine %.3f um (y %.3f to %.3f), south strip %.3f um, north strip %.3f um"
          % (die_ux, die_uy, north_ly - south_uy, south_uy, north_ly, south_ly, die_uy - north_uy))
    print("channels " + ", ".join("%.3f um" % (right - left) for left, right in channels))

    # cells by zone, kind and spine bin
    skipped = ("FILLER", "TAPCELL", "DECAP")
    area = collections.defaultdict(float)
    count = collections.Counter()
    kinds = collections.defaultdict(float)
    bins = collections.defaultdict(float)
    bin_count = int(die_ux // arguments.bin) + 1
    for name, master, x, y in components:
        if master == "topo_sector" or master.startswith(skipped):
            continue
        if master not in sizes:
            sys.exit("top_outline_figures: no size for " + master)
        width, height = sizes[master]
        y_center = y / units + height / 2
        zone = next((key for key, (low, high) in zones.items() if low <= y_center < high), "other")
        area[zone] += width * height
        count[zone] += 1
        kind = "clock buffer" if name.startswith("clkbuf") or "clkload" in name else (
            "hold or repair buffer" if name.startswith(("hold", "rebuffer", "split", "input", "output", "wire", "max_", "load_slew", "max_cap", "max_length")) else "logic and registers")
        kinds[(zone, kind)] += width * height
        if zone == "spine":
            bins[int((x / units) // arguments.bin)] += width * height
    for zone in list(zones) + ["other"]:
        if count[zone]:
            print("cells in %s: %d, %.1f um2" % (zone, count[zone], area[zone]))
            for (kind_zone, kind), value in sorted(kinds.items()):
                if kind_zone == zone:
                    print("  %s: %.1f um2" % (kind, value))
    print("spine cell area by %g um bin from the west edge:" % arguments.bin)
    print("  " + " ".join("%d:%.0f" % (index, bins[index]) for index in range(bin_count)))

    # wires along the spine and the strips: horizontal segments that cross a
    # vertical cut, per layer, worst cut
    cuts = [arguments.bin * (index + 0.5) for index in range(bin_count)]
    for zone, (low, high) in zones.items():
        worst = collections.Counter()
        worst_at = {}
        for cut in cuts:
            per_layer = collections.defaultdict(set)
            for net, layer, x1, y1, x2, y2 in segments:
                if y1 != y2:
                    continue
                y_um = y1 / units
                if not (low <= y_um < high):
                    continue
                if min(x1, x2) / units <= cut < max(x1, x2) / units:
                    per_layer[layer].add(net)
            for layer, nets in per_layer.items():
                if len(nets) > worst[layer]:
                    worst[layer] = len(nets)
                    worst_at[layer] = cut
        print("nets along the %s, worst vertical cut: " % zone
              + ", ".join("%s %d (x %.0f)" % (layer, worst[layer], worst_at[layer]) for layer in sorted(worst)))

    # wires through each channel: vertical segments that cross the middle of
    # each row of sectors
    for index, (left, right) in enumerate(channels):
        for row, middle in (("north", (north_ly + north_uy) / 2), ("south", (south_ly + south_uy) / 2)):
            per_layer = collections.defaultdict(set)
            for net, layer, x1, y1, x2, y2 in segments:
                if x1 != x2:
                    continue
                x_um = x1 / units
                if not (left <= x_um < right):
                    continue
                if min(y1, y2) / units <= middle < max(y1, y2) / units:
                    per_layer[layer].add(net)
            names = sorted(set().union(*per_layer.values())) if per_layer else []
            print("channel %d-%d, %s row: %d nets (%s) %s" % (
                index, index + 1, row, len(names),
                ", ".join("%s %d" % (layer, len(nets)) for layer, nets in sorted(per_layer.items())),
                " ".join(names[:6]) + (" ..." if len(names) > 6 else "")))


if __name__ == "__main__":
    main()
