#!/usr/bin/env python3
"""Static drop of the top's VDD and VSS straps, with each sector's current
spread over the crossings of the top's M7 straps with its M6 supply pins"""

import argparse
import json
import math
import os
import re
import sys
import textwrap
import time
import tomllib

import numpy as np

# Sheet resistance (ohm per square) and resistance per via cut (ohm), as the
# sign-off uses them
SHEET = {"M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
STRAP_LAYERS = set(SHEET)
SECTOR_MACRO = "topo_sector"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- DEF

def section(text, name):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section in the DEF")
    return match.group(1)


def read_vias(text):
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError(f"unparsed via statement: {' '.join(tokens[:6])}")
        name = tokens[1]
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            bottom, cut, top = tokens[at + 1:at + 4]
            if "ROWCOL" in tokens:
                at = tokens.index("ROWCOL")
                cuts = int(tokens[at + 1]) * int(tokens[at + 2])
            else:
                cuts = 1
        else:
            layers = [tokens[i + 1] for i, token in enumerate(tokens) if token == "RECT"]
            cut_layers = sorted({layer for layer in layers if layer.startswith("V")})
            metal_layers = sorted({layer for layer in layers if layer.startswith("M")}, key=lambda layer: int(layer[1:]))
            if len(cut_layers) != 1 or len(metal_layers) != 2:
                raise CheckError(f"via {name}: cannot tell its layers")
            cut = cut_layers[0]
            bottom, top = metal_layers
            cuts = layers.count(cut)
        vias[name] = (bottom, cut, top, cuts)
    return vias


def read_sectors(text):
    body = section(text, "COMPONENTS")
    pattern = re.compile(rf"-\s+(\S+)\s+{SECTOR_MACRO}\s[^;]*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    return [(name, int(x), int(y), orient) for name, x, y, orient in pattern.findall(body)]


def read_special_nets(text):
    """Straps (layer, net, points, width) and vias (net, name, x, y) of
    every special net"""
    tokens = section(text, "SPECIALNETS").split()
    straps, vias = [], []
    net = None
    i = 0
    count = len(tokens)

    def fail(message):
        raise CheckError(f"SPECIALNETS of {net}: {message} near '{' '.join(tokens[max(i - 4, 0):i + 6])}'")

    while i < count:
        token = tokens[i]
        if token == "-":
            net = tokens[i + 1]
            i += 2
            # connections up to the first property
            while i < count and tokens[i] not in ("+", ";"):
                i += 1
            continue
        if token == ";":
            net = None
            i += 1
            continue
        if token == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            i += 2
            if tokens[i - 1] == "SHIELD":
                i += 1
            # one wire per ROUTED or NEW
            while True:
                layer, width = tokens[i], tokens[i + 1]
                if not re.fullmatch(r"\d+", width):
                    fail("expected a layer and a width")
                width = int(width)
                i += 2
                points = []
                last = None
                while i < count:
                    token = tokens[i]
                    if token == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                        i += 3
                    elif token == "(":
                        end = tokens.index(")", i)
                        values = tokens[i + 1:end]
                        if len(values) not in (2, 3):
                            fail("a point with neither two nor three values")
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        last = (x, y)
                        points.append(last)
                        i = end + 1
                    elif token in ("NEW", ";", "+"):
                        break
                    elif token in ("DO", "RECT", "POLYGON", "VIRTUAL"):
                        fail(f"{token} is not read by this check")
                    else:
                        if last is None:
                            fail("a via with no point")
                        vias.append((net, token, last[0], last[1]))
                        i += 1
                if len(points) > 1 and width > 0:
                    for start, end in zip(points, points[1:]):
                        if start[0] != end[0] and start[1] != end[1]:
                            fail("a diagonal wire")
                        straps.append((layer, net, start, end, width))
                if i >= count or tokens[i] != "NEW":
                    break
                i += 1
            continue
        if token == "+":
            # other net properties, such as + USE POWER
            i += 3 if i + 2 < count and tokens[i + 2] not in ("+", ";") else 2
            continue
        fail("unexpected token")
    return straps, vias


# ---------------------------------------------------------------- sector abstract

def read_sector_pins(path, nets):
    """M6 rectangles of the sector's supply pins, in microns in the macro's frame"""
    text = open(path).read()
    macro = re.search(rf"^MACRO {SECTOR_MACRO}\b(.*?)^END {SECTOR_MACRO}\b", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: no MACRO {SECTOR_MACRO}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise CheckError(f"{path}: no SIZE for {SECTOR_MACRO}")
    pins = {}
    for net in nets:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", body, re.S | re.M)
        if not pin:
            raise CheckError(f"{path}: no pin {net}")
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M6":
                if len(words) != 5:
                    raise CheckError(f"{path}: unparsed pin rectangle '{line.strip()}'")
                rects.append(tuple(float(value) for value in words[1:]))
            elif words[0] in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: pin {net} has a {words[0]}, which this check does not read")
        if not rects:
            raise CheckError(f"{path}: pin {net} has no M6 rectangle")
        pins[net] = rects
    return float(size.group(1)), float(size.group(2)), pins


def place_rect(rect, width, height, x0, y0, orient):
    """A macro rectangle in die microns, for an instance at (x0, y0)"""
    xa, ya, xb, yb = rect
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
    }
    if orient not in maps:
        raise CheckError(f"sector orientation {orient} is not handled")
    corners = [maps[orient](x, y) for x, y in ((xa, ya), (xb, yb))]
    return (x0 + min(c[0] for c in corners), y0 + min(c[1] for c in corners),
            x0 + max(c[0] for c in corners), y0 + max(c[1] for c in corners))


# ---------------------------------------------------------------- network

class Straps:
    """The straps of one net on one layer, with the points tapped on each"""

    def __init__(self, records):
        self.records = records
        self.vertical = np.array([start[0] == end[0] for _, _, start, end, _ in records])
        self.centre = np.array([start[0] if start[0] == end[0] else start[1] for _, _, start, end, _ in records])
        self.low = np.array([min(start[1], end[1]) if start[0] == end[0] else min(start[0], end[0])
                             for _, _, start, end, _ in records])
        self.high = np.array([max(start[1], end[1]) if start[0] == end[0] else max(start[0], end[0])
                              for _, _, start, end, _ in records])
        self.half = np.array([width / 2 for *_, width in records])
        self.taps = [set() for _ in records]

    def find(self, x, y):
        across = np.where(self.vertical, x, y)
        along = np.where(self.vertical, y, x)
        hit = (np.abs(across - self.centre) <= self.half) & (along >= self.low - self.half) & (along <= self.high + self.half)
        return [int(index) for index in np.flatnonzero(hit)]

    def tap(self, index, x, y):
        along = y if self.vertical[index] else x
        along = min(max(along, self.low[index]), self.high[index])
        self.taps[index].add(int(along))
        return int(along)


class Network:
    def __init__(self):
        self.keys = {}
        self.names = []
        self.edges = []

    def node(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.names)
            self.names.append(key)
        return self.keys[key]

    def resistor(self, a, b, ohms):
        if ohms <= 0:
            raise CheckError(f"non-positive resistance between {self.names[a]} and {self.names[b]}")
        self.edges.append((a, b, 1.0 / ohms))


def build_net(net, straps, vias, via_types, crossings, feeds, spine, dbu):
    """Resistor network of one net. crossings: per sector, the span (left,
    right, y) in DBU where a top M7 strap crosses one of its M6 pins; feeds:
    the feed points (layer, x, y) in microns."""
    layers = {layer: Straps([record for record in straps if record[0] == layer and record[1] == net])
              for layer in STRAP_LAYERS}
    for layer, group in layers.items():
        if not group.records:
            raise CheckError(f"{net}: no straps on {layer}")
    network = Network()
    pending = []
    pin_vias = {}
    stacks = []
    dangling = 0
    for via_net, name, x, y in vias:
        if via_net != net:
            continue
        if name not in via_types:
            raise CheckError(f"{net}: via {name} at ({x}, {y}) is not defined in the DEF")
        bottom, cut, top, cuts = via_types[name]
        if cut == "V4":
            # rail stack landing on M5: the M1 to M4 part is lumped
            hits = layers["M5"].find(x, y)
            if not hits:
                dangling += 1
                continue
            stacks.append((y, ("M5", hits[0], layers["M5"].tap(hits[0], x, y))))
            continue
        if cut not in CUT:
            continue
        top_hits = layers[top].find(x, y)
        bottom_hits = layers[bottom].find(x, y)
        if not top_hits:
            raise CheckError(f"{net}: {name} at ({x / dbu:.3f}, {y / dbu:.3f}) lands on no {top} strap")
        top_keys = [(top, index, layers[top].tap(index, x, y)) for index in top_hits]
        ohms = CUT[cut] / cuts
        if bottom_hits:
            bottom_keys = [(bottom, index, layers[bottom].tap(index, x, y)) for index in bottom_hits]
            pending.append((top_keys, bottom_keys, ohms))
        elif cut == "V6":
            # lands on a sector pin, matched to a crossing below
            pin_vias[(x, y)] = (top_keys, ohms)
        else:
            dangling += 1

    feed_keys = []
    for layer, x_um, y_um in feeds:
        if layer not in layers:
            raise CheckError(f"{net}: feed point on {layer}, which is not a strap layer here")
        x, y = round(x_um * dbu), round(y_um * dbu)
        hits = layers[layer].find(x, y)
        if not hits:
            raise CheckError(f"{net}: feed point ({x_um}, {y_um}) lies on no {layer} strap")
        feed_keys.append((layer, hits[0], layers[layer].tap(hits[0], x, y)))

    # straps cut at every tap
    for layer, group in layers.items():
        sheet = SHEET[layer]
        for index, taps in enumerate(group.taps):
            points = sorted(taps)
            width = 2 * group.half[index]
            for a, b in zip(points, points[1:]):
                network.resistor(network.node((layer, index, a)), network.node((layer, index, b)),
                                 sheet * (b - a) / width)
            for a in points:
                network.node((layer, index, a))

    def join(keys):
        # a via touching two pieces of one layer ties them together
        for key in keys[1:]:
            network.resistor(network.node(keys[0]), network.node(key), 1e-4)

    for top_keys, bottom_keys, ohms in pending:
        join(top_keys)
        join(bottom_keys)
        network.resistor(network.node(top_keys[0]), network.node(bottom_keys[0]), ohms)

    loads = []
    missing = {}
    used = set()
    by_height = {}
    for x, y in pin_vias:
        by_height.setdefault(y, []).append(x)
    for sector, points in crossings.items():
        missing[sector] = 0
        for left, right, y in points:
            found = [x for x in by_height.get(y, []) if left <= x <= right]
            if not found:
                missing[sector] += 1
                continue
            x = found[0]
            used.add((x, y))
            top_keys, ohms = pin_vias[(x, y)]
            join(top_keys)
            pin = network.node(("pin", sector, x, y))
            network.resistor(network.node(top_keys[0]), pin, ohms)
            loads.append((pin, sector))
    dangling += len(set(pin_vias) - used)

    low, high = spine
    spine_nodes = sorted({network.node(key) for y, key in stacks if low <= y <= high})
    sources = sorted({network.node(key) for key in feed_keys})
    return layers, network, loads, sources, spine_nodes, missing, dangling


# ---------------------------------------------------------------- solution

def components(size, edges):
    parent = np.arange(size)

    def root(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    for a, b, _ in edges:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    return np.array([root(a) for a in range(size)])


def solve(size, edges, sources, current, tolerance, limit):
    """Drop at every node for the given load currents, zero at the sources:
    conjugate gradient with a diagonal preconditioner on the free nodes"""
    a = np.array([edge[0] for edge in edges])
    b = np.array([edge[1] for edge in edges])
    g = np.array([edge[2] for edge in edges])
    fixed = np.zeros(size, bool)
    fixed[sources] = True
    diagonal = np.bincount(a, g, size) + np.bincount(b, g, size)
    free = ~fixed
    # coupling to a fixed node stays on the diagonal only
    keep = free[a] & free[b]
    a, b, g = a[keep], b[keep], g[keep]

    def apply(x):
        y = diagonal * x
        y -= np.bincount(a, g * x[b], size)
        y -= np.bincount(b, g * x[a], size)
        y[fixed] = 0.0
        return y

    rhs = np.where(free, current, 0.0)
    inverse = np.where(free, 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)
    x = np.zeros(size)
    r = rhs.copy()
    z = inverse * r
    p = z.copy()
    product = r @ z
    norm = math.sqrt(rhs @ rhs)
    steps = 0
    while steps < limit:
        if math.sqrt(r @ r) <= tolerance * norm:
            break
        q = apply(p)
        alpha = product / (p @ q)
        x += alpha * p
        r -= alpha * q
        z = inverse * r
        product_next = r @ z
        p = z + (product_next / product) * p
        product = product_next
        steps += 1
    residual = rhs - apply(x)
    return x, math.sqrt(residual @ residual) / norm, steps


# ---------------------------------------------------------------- check

def top_power(arguments, sector_total):
    if arguments.top_mw is not None:
        return arguments.top_mw, "given"
    try:
        with open(arguments.top_report, "rb") as channel:
            report = json.load(channel)
    except FileNotFoundError:
        return arguments.top_default_mw, f"the default, as there is no {arguments.top_report}"
    except (OSError, ValueError):
        return arguments.top_default_mw, f"the default, as {arguments.top_report} cannot be read"
    figure = report.get("figures", {}).get("power_mw")
    if figure is None:
        figure = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        return arguments.top_default_mw, f"the default, as {arguments.top_report} has no power_mw"
    own = figure - sector_total
    if own < 0:
        raise CheckError(f"{arguments.top_report}: power_mw {figure} is below the sectors' {sector_total} mW")
    return own, f"{arguments.top_report} power_mw {figure:.1f} less {sector_total:.1f} for the sectors"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--sector-mw", type=float, default=149.0)
    parser.add_argument("--top-mw", type=float)
    parser.add_argument("--top-report", default="build/signoff/topo_top/report.json")
    parser.add_argument("--top-default-mw", type=float, default=20.0)
    parser.add_argument("--tolerance", type=float, default=1e-9)
    parser.add_argument("--iterations", type=int, default=50000)
    parser.add_argument("--table")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as channel:
        limit_pct = tomllib.load(channel).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit_pct, (int, float)):
        raise CheckError(f"{arguments.limits}: no limits.ir_drop_pct")
    with open(arguments.bumps, "rb") as channel:
        bumps = tomllib.load(channel).get("power", {}).get("sources", {})
    nets = ("VDD", "VSS")
    for net in nets:
        if not bumps.get(net):
            raise CheckError(f"{arguments.bumps}: no feed points for {net}")

    text = open(arguments.def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError("no UNITS in the DEF")
    dbu = int(units.group(1))
    via_types = read_vias(text)
    sectors = read_sectors(text)
    if not sectors:
        raise CheckError(f"no {SECTOR_MACRO} instance in the DEF")
    straps, vias = read_special_nets(text)
    del text
    width, height, pins = read_sector_pins(arguments.lef, nets)

    # the spine: between the top of the lower row of sectors and the bottom of the upper row
    boxes = {name: place_rect((0, 0, width, height), width, height, x / dbu, y / dbu, orient)
             for name, x, y, orient in sectors}
    middle = sorted((box[1] + box[3]) / 2 for box in boxes.values())[len(boxes) // 2]
    lower = max(box[3] for box in boxes.values() if (box[1] + box[3]) / 2 < middle)
    upper = min(box[1] for box in boxes.values() if (box[1] + box[3]) / 2 >= middle)
    if upper <= lower:
        raise CheckError("cannot find the spine between the two rows of sectors")
    spine = (round(lower * dbu), round(upper * dbu))

    sector_amps = arguments.sector_mw / 1000 / arguments.supply
    top_mw, top_source = top_power(arguments, arguments.sector_mw * len(sectors))
    top_amps = top_mw / 1000 / arguments.supply
    limit_mv = arguments.supply * limit_pct * 10
    print(f"top_ir: {arguments.def_path}, {len(sectors)} sectors at {arguments.sector_mw:.1f} mW "
          f"({sector_amps * 1000:.1f} mA), top cells {top_mw:.1f} mW ({top_source})")
    print(f"top_ir: limit {limit_pct}% of {arguments.supply} V = {limit_mv:.1f} mV per net")

    results = {}
    failed = False
    for net in nets:
        m7 = [record for record in straps if record[0] == "M7" and record[1] == net]
        crossings = {}
        for name, x, y, orient in sectors:
            points = []
            for rect in pins[net]:
                xa, ya, xb, yb = place_rect(rect, width, height, x / dbu, y / dbu, orient)
                pin_y = round((ya + yb) / 2 * dbu)
                for _, _, start, end, strap_width in m7:
                    if start[0] != end[0]:
                        continue
                    left = max(start[0] - strap_width / 2, xa * dbu)
                    right = min(start[0] + strap_width / 2, xb * dbu)
                    if left <= right and min(start[1], end[1]) <= pin_y <= max(start[1], end[1]):
                        points.append((left, right, pin_y))
            if not points:
                raise CheckError(f"{net}: no M7 strap crosses an M6 pin of {name}")
            crossings[name] = points
        layers, network, loads, sources, spine_nodes, missing, dangling = build_net(
            net, straps, vias, via_types, crossings, bumps[net], spine, dbu)
        if not spine_nodes:
            raise CheckError(f"{net}: no rail stack lands on an M5 strap in the spine")
        size = len(network.names)
        current = np.zeros(size)
        per_sector = {}
        for name in crossings:
            nodes = [node for node, sector in loads if sector == name]
            if not nodes:
                raise CheckError(f"{net}: no via joins {name}'s pins to the top")
            current[nodes] += sector_amps / len(nodes)
            per_sector[name] = nodes
        current[spine_nodes] += top_amps / len(spine_nodes)

        # islands with no feed point
        roots = components(size, network.edges)
        fed = set(roots[sources])
        island = np.array([root not in fed for root in roots])
        if np.any(current[island] > 0):
            raise CheckError(f"{net}: {int(np.count_nonzero(island & (current > 0)))} load nodes have no path to a feed point")
        drop, residual, steps = solve(size, network.edges, sources, current, arguments.tolerance, arguments.iterations)
        if residual > arguments.tolerance * 10:
            raise CheckError(f"{net}: conjugate gradient stopped at relative residual {residual:.2e} after {steps} steps")
        a = np.array([edge[0] for edge in network.edges])
        b = np.array([edge[1] for edge in network.edges])
        g = np.array([edge[2] for edge in network.edges])
        flow = g * (drop[a] - drop[b])
        fed_mask = np.zeros(size, bool)
        fed_mask[sources] = True
        supplied = -flow[fed_mask[a]].sum() + flow[fed_mask[b]].sum()

        load_nodes = np.flatnonzero(current > 0)
        worst = load_nodes[np.argmax(drop[load_nodes])]
        key = network.names[worst]
        if key[0] == "pin":
            where = f"{key[1]} pin crossing ({key[2] / dbu:.3f}, {key[3] / dbu:.3f})"
        else:
            layer, index, along = key
            group = layers[layer]
            x = group.centre[index] if group.vertical[index] else along
            y = along if group.vertical[index] else group.centre[index]
            where = f"spine {layer} ({x / dbu:.3f}, {y / dbu:.3f})"
        worst_mv = drop[worst] * 1000
        worst_pct = drop[worst] / arguments.supply * 100
        print(f"top_ir: {net}: {size} nodes, {len(network.edges)} resistors, {len(sources)} feed points, "
              f"{len(loads)} pin crossings with a via, {len(spine_nodes)} spine stacks, "
              f"{sum(missing.values())} pin crossings without a via, {dangling} vias on nothing, "
              f"{int(island.sum())} unfed nodes left out")
        print(f"top_ir: {net}: conjugate gradient {steps} steps, relative residual {residual:.2e}; "
              f"feed points supply {supplied * 1000:.2f} mA of {current.sum() * 1000:.2f} mA")
        verdict = "PASS" if worst_mv <= limit_mv else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} drop/{net}: {worst_mv:.2f} mV ({worst_pct:.3f}%, at most {limit_pct}%) at {where}")
        rows = {}
        for name, nodes in per_sector.items():
            rows[name] = (drop[nodes].max() * 1000, drop[nodes].mean() * 1000, len(nodes))
        rows["spine"] = (drop[spine_nodes].max() * 1000, drop[spine_nodes].mean() * 1000, len(spine_nodes))
        results[net] = (rows, worst_mv, worst_pct, where, residual)

    if arguments.table:
        write_table(arguments, results, top_mw, top_source, limit_pct)
    return 1 if failed else 0


def write_table(arguments, results, top_mw, top_source, limit_pct):
    stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(arguments.def_path)))
    heads = ["Loads", "Load points (VDD / VSS)", "VDD worst (mV)", "VDD mean (mV)", "VSS worst (mV)", "VSS mean (mV)"]
    names = list(results["VDD"][0])
    body = []
    for name in names:
        vdd, vss = results["VDD"][0][name], results["VSS"][0][name]
        body.append([name, f"{vdd[2]} / {vss[2]}", f"{vdd[0]:.2f}", f"{vdd[1]:.2f}", f"{vss[0]:.2f}", f"{vss[1]:.2f}"])
    widths = [max(len(row[column]) for row in body + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    title = "Static drop of the top's grid"
    text = (f"Generated by scripts/top_ir.py (make check-top-ir){' at ' + arguments.label if arguments.label else ''} "
            f"from the top's DEF of {stamp} and {arguments.bumps}. Each sector draws {arguments.sector_mw:.1f} mW, "
            f"spread over the vias where the top's M7 straps cross its M6 pins, and the top's own cells draw "
            f"{top_mw:.1f} mW ({top_source}), spread over the rail stacks on the spine's M5 straps. The supply is "
            f"{arguments.supply} V and the limit {limit_pct}% ({arguments.supply * limit_pct * 10:.1f} mV) per net.")
    lines = [title, "=" * len(title), ""] + textwrap.wrap(text, 78) + [
        "",
        rule,
        "  ".join(head.ljust(width) for head, width in zip(heads, widths)),
        rule,
    ]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines += [rule, ""]
    for net in ("VDD", "VSS"):
        _, worst_mv, worst_pct, where, residual = results[net]
        lines += textwrap.wrap(f"Worst {net}: {worst_mv:.2f} mV ({worst_pct:.3f}%) at {where}; the solver's "
                               f"relative residual was {residual:.1e}.", 78) + [""]
    with open(arguments.table, "w") as channel:
        channel.write("\n".join(lines))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL top_ir: {error}")
        sys.exit(2)
