#!/usr/bin/env python3
# Read-back of a level's hand-off pins and Liberty
#   check_views.py pins --level NAME --pin-order FILE --lef FILE --gds FILE --layer-map LYT
#   check_views.py liberty --level NAME --netlist FILE --liberty FILE --sdc FILE...
#   check_views.py slacks --level NAME --mode MODE --corner CORNER --source FILE --resolved FILE
import argparse
import re
import sys

failures = 0


def result(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    if not ok:
        failures += 1


def stop(name, detail):
    print(f"FAIL {name} {detail}")
    sys.exit(1)


def read_text(path, name):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(name, f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------- pins

# Shapes are compared in units of 0.1 nm, so that the nearest edge is found
# the same way from DEF, LEF and GDS coordinates
UNIT = 10000


# Nearest die edge of a box. A tie goes to the first of west, east, south
# and north, as in scripts/pin_order.tcl.
def edge_of(box, die):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    gaps = [("west", x0 - left), ("east", right - x1), ("south", y0 - bottom), ("north", top - y1)]
    best = gaps[0]
    for gap in gaps[1:]:
        if gap[1] < best[1]:
            best = gap
    return best[0]


def along(edge, x, y):
    return y if edge in ("west", "east") else x


# Rows of (edge, pin, layer, direction, x, y)
def read_pin_order(path):
    rows = []
    for number, line in enumerate(read_text(path, "pin_order").splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "edge":
            continue
        if len(fields) != 7 or fields[0] not in ("west", "east", "south", "north"):
            stop("pin_order", f"{path} line {number} is not a pin row: {line.strip()}")
        edge, pin, layer, direction, _use, x, y = fields
        try:
            rows.append((edge, pin, layer, direction, round(float(x) * UNIT), round(float(y) * UNIT)))
        except ValueError:
            stop("pin_order", f"{path} line {number} has no coordinates: {line.strip()}")
    if not rows:
        stop("pin_order", f"{path} holds no pins")
    return rows


# Die box and rows of (edge, pin, layer, direction, x, y) of one macro
def read_lef(path, level):
    tokens = re.sub(r"#[^\n]*", " ", read_text(path, "lef")).replace(";", " ; ").split()
    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == level)
    except StopIteration:
        stop("lef", f"{path} has no MACRO {level}")
    size = origin = None
    pins = []
    position = start + 2
    while position < len(tokens):
        token = tokens[position]
        if token == "SIZE":
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif token == "ORIGIN":
            origin = (float(tokens[position + 1]), float(tokens[position + 2]))
            position += 3
        elif token == "PIN":
            name = tokens[position + 1]
            end = position + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            pins.append((name, tokens[position + 2:end]))
            position = end + 2
        elif token == "OBS":
            while tokens[position] != "END":
                position += 1
            position += 1
        elif token == "END" and tokens[position + 1] == level:
            break
        else:
            position += 1
    if size is None:
        stop("lef", f"{path}: MACRO {level} has no SIZE")
    shift = origin or (0.0, 0.0)
    die = (0, 0, round(size[0] * UNIT), round(size[1] * UNIT))
    rows = []
    for name, body in pins:
        direction = "INOUT"
        layer = None
        shapes = 0
        index = 0
        while index < len(body):
            word = body[index]
            if word == "DIRECTION":
                direction = body[index + 1]
                index += 2
            elif word == "LAYER":
                layer = body[index + 1]
                index += 2
            elif word == "RECT":
                numbers = body[index + 1:index + 5]
                if body[index + 5] != ";" or layer is None:
                    stop("lef", f"{path}: pin {name} has a RECT this check cannot read")
                x0, y0, x1, y1 = (round(float(value) * UNIT) for value in numbers)
                x0, x1 = x0 + round(shift[0] * UNIT), x1 + round(shift[0] * UNIT)
                y0, y1 = y0 + round(shift[1] * UNIT), y1 + round(shift[1] * UNIT)
                edge = edge_of((x0, y0, x1, y1), die)
                rows.append((edge, name, layer, direction, (x0 + x1) // 2, (y0 + y1) // 2))
                shapes += 1
                index += 6
            elif word in ("POLYGON", "PATH", "VIA"):
                stop("lef", f"{path}: pin {name} has a {word}, which this check cannot read")
            else:
                index += 1
        if shapes == 0:
            stop("lef", f"{path}: pin {name} has no shape")
    return die, rows


# GDS layer and datatype of each metal's pins and labels, and of the die
# area, from the kit's KLayout technology file
def layer_names(path):
    text = read_text(path, "layer_map")
    pins, labels = {}, {}
    die = None
    for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        key = (int(number), int(datatype))
        if name.endswith(".PIN"):
            pins[key] = name[:-4]
        elif name.endswith(".LABEL"):
            labels[key] = name[:-6]
        elif name == "DIEAREA":
            die = key
    if not pins or not labels:
        stop("layer_map", f"{path} names no pin and label layers")
    return pins, labels, die


# Rows of (edge, pin, layer, x, y) of each labelled pin shape, the number
# of pin shapes on each layer, and the labels that lie on no pin shape. Only
# the pin, label and die area layers are loaded.
def read_gds(path, level, layer_map):
    import klayout.db as db

    pins, labels, die_layer = layer_names(layer_map)
    wanted = db.LayerMap()
    for index, (number, datatype) in enumerate(list(pins) + list(labels) + ([die_layer] if die_layer else [])):
        wanted.map(db.LayerInfo(number, datatype), index)
    options = db.LoadLayoutOptions()
    options.set_layer_map(wanted, False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        stop("gds", f"cannot read {path}: {error}")
    cell = layout.cell(level)
    if cell is None:
        stop("gds", f"{path} has no cell {level}")
    scale = layout.dbu * UNIT

    def box_of(shape):
        box = shape.bbox()
        return (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))

    die = None
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
    if die_layer in layers:
        boxes = [box_of(shape) for shape in cell.shapes(layers[die_layer]).each() if not shape.is_text()]
        if len(boxes) == 1:
            die = boxes[0]
    if die is None:
        box = cell.bbox()
        die = (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))
    shapes = {}
    counts = {}
    for key, metal in pins.items():
        if key not in layers:
            continue
        found = [box_of(shape) for shape in cell.shapes(layers[key]).each() if not shape.is_text()]
        shapes[metal] = found
        counts[metal] = len(found)
    rows = []
    strays = []
    for key, metal in labels.items():
        if key not in layers:
            continue
        for shape in cell.shapes(layers[key]).each():
            if not shape.is_text():
                continue
            x = round(shape.text_pos.x * scale)
            y = round(shape.text_pos.y * scale)
            inside = [box for box in shapes.get(metal, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                strays.append(f"{shape.text_string} on {metal}")
                continue
            box = inside[0]
            edge = edge_of(box, die)
            rows.append((edge, shape.text_string, metal, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    return rows, counts, strays


# Pin names along each edge, for pins of one shape only
def order_by_edge(rows):
    shapes = {}
    for row in rows:
        shapes[row[1]] = shapes.get(row[1], 0) + 1
    edges = {}
    for row in rows:
        if shapes[row[1]] == 1:
            edges.setdefault(row[0], []).append((along(row[0], row[-2], row[-1]), row[1]))
    return {edge: [name for _, name in sorted(names)] for edge, names in edges.items()}


def first_difference(expected, found):
    for index, (one, other) in enumerate(zip(expected, found)):
        if one != other:
            return f"position {index + 1}: {one} in the pin order, {other} here"
    return f"{len(expected)} pins in the pin order, {len(found)} here"


def sides(rows):
    found = {}
    for row in rows:
        found.setdefault(row[1], []).append((row[0], row[2]))
    return {name: sorted(places) for name, places in found.items()}


def show(names, limit=8):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def check_pins(args):
    order = read_pin_order(args.pin_order)
    expected = sides(order)
    expected_order = order_by_edge(order)
    directions = {row[1]: row[3] for row in order}


    # LEF: every shape of every pin
    _, lef_rows = read_lef(args.lef, args.level)
    lef = sides(lef_rows)
    missing = set(expected) - set(lef)
    extra = set(lef) - set(expected)
    moved = [f"{name} {lef[name]} for {expected[name]}" for name in set(expected) & set(lef) if lef[name] != expected[name]]
    turned = {row[1] for row in lef_rows if row[1] in directions and row[3] != directions[row[1]]}
    for name in sorted(moved)[:10]:
        print(f"check_views: {args.level} LEF pin {name}")
    result(not missing and not extra and not moved and not turned, "lef_pins",
           f"{args.level}: {len(lef)} pins, {len(lef_rows)} shapes; "
           f"{len(missing)} missing{' (' + show(missing) + ')' if missing else ''}, "
           f"{len(extra)} extra{' (' + show(extra) + ')' if extra else ''}, "
           f"{len(moved)} on another side or layer, "
           f"{len(turned)} of another direction{' (' + show(turned) + ')' if turned else ''}")
    lef_order = order_by_edge(lef_rows)
    bad = [f"{edge} {first_difference(names, lef_order.get(edge, []))}"
           for edge, names in sorted(expected_order.items()) if lef_order.get(edge, []) != names]
    result(not bad, "lef_order", f"{args.level}: " + ("; ".join(bad) if bad else
           ", ".join(f"{len(names)} {edge}" for edge, names in sorted(lef_order.items()))))

    # GDS: the labelled shape of each pin, and the number of pin shapes on
    # each layer. The GDS labels a pin of many shapes (a supply) only once.
    gds_rows, counts, strays = read_gds(args.gds, args.level, args.layer_map)
    labelled = {}
    for row in gds_rows:
        labelled.setdefault(row[1], set()).add((row[0], row[2]))
    missing = set(expected) - set(labelled)
    extra = set(labelled) - set(expected)
    moved = [f"{name} {sorted(labelled[name])} for {expected[name]}" for name in set(expected) & set(labelled)
             if not labelled[name] <= set(expected[name])]
    for name in sorted(moved)[:10]:
        print(f"check_views: {args.level} GDS pin {name}")
    expected_counts = {}
    for row in order:
        expected_counts[row[2]] = expected_counts.get(row[2], 0) + 1
    miscounted = [f"{layer} {counts.get(layer, 0)} for {count}" for layer, count in sorted(expected_counts.items())
                  if counts.get(layer, 0) != count]
    miscounted += [f"{layer} {count} for 0" for layer, count in sorted(counts.items())
                   if count and layer not in expected_counts]
    result(not missing and not extra and not moved and not miscounted and not strays, "gds_pins",
           f"{args.level}: {len(labelled)} labelled pins, "
           f"{sum(counts.values())} pin shapes ({', '.join(f'{count} on {layer}' for layer, count in sorted(counts.items()) if count)}); "
           f"{len(missing)} missing{' (' + show(missing) + ')' if missing else ''}, "
           f"{len(extra)} extra{' (' + show(extra) + ')' if extra else ''}, "
           f"{len(moved)} on another side or layer, "
           f"{len(strays)} labels off a pin shape{' (' + show(strays) + ')' if strays else ''}, "
           f"shape counts {'as in the pin order' if not miscounted else 'differ: ' + '; '.join(miscounted)}")
    gds_order = order_by_edge([row for row in gds_rows if len(expected.get(row[1], [])) == 1])
    bad = [f"{edge} {first_difference(names, gds_order.get(edge, []))}"
           for edge, names in sorted(expected_order.items()) if gds_order.get(edge, []) != names]
    result(not bad, "gds_order", f"{args.level}: " + ("; ".join(bad) if bad else
           ", ".join(f"{len(names)} {edge}" for edge, names in sorted(gds_order.items()))))


# ---------------------------------------------------------------- Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


# Groups as (type, arguments, attributes, children)
def parse_liberty(path):
    tokens = liberty_tokens(read_text(path, "liberty"))
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if following == ":":
                value = []
                position += 2
                while tokens[position] not in (";", "}") and not (value and tokens[position + 1:position + 2] == [":"]):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, []).append(" ".join(value))
            elif following == "(":
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    if position >= len(tokens):
                        stop("liberty", f"{path}: group {name} is not closed")
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(arguments)
            else:
                stop("liberty", f"{path}: cannot read near token {position} ({name} {following})")
        return attributes, children

    attributes, children = group_body()
    if position != len(tokens) or len(children) != 1 or children[0][0] != "library":
        stop("liberty", f"{path} is not one library group")
    return children[0]


def bus_bits(arguments, attributes, types):
    name = arguments[0]
    kind = attributes.get("bus_type", [None])[0]
    if kind not in types:
        stop("liberty", f"bus {name} has no known bus_type")
    low, high = sorted((int(types[kind]["bit_from"]), int(types[kind]["bit_to"])))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# Timing types that give a port an arc. The clock's own groups (pulse width,
# period, clock tree path) do not count.
CONSTRAINT = re.compile(r"^(setup|hold|recovery|removal|non_seq_setup|non_seq_hold|nochange)_")
LAUNCH = re.compile(r"^(rising_edge|falling_edge|combinational|combinational_rise|combinational_fall|"
                    r"three_state_enable|three_state_disable|preset|clear)$")


def liberty_pins(path, level):
    library = parse_liberty(path)
    types = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "type" and arguments:
            types[arguments[0]] = {key: values[0] for key, values in attributes.items()}
    cells = [group for group in library[3] if group[0] == "cell" and group[1][:1] == [level]]
    if len(cells) != 1:
        stop("liberty", f"{path} has {len(cells)} cells named {level}")
    pins = {}

    def timing_of(children):
        arcs = []
        for kind, _, attributes, _ in children:
            if kind == "timing":
                arcs.append((attributes.get("timing_type", ["combinational"])[0],
                             attributes.get("related_pin", [""])[0].split()))
        return arcs

    def add(name, attributes, arcs):
        entry = pins.setdefault(name, {"direction": None, "arcs": []})
        if "direction" in attributes:
            entry["direction"] = attributes["direction"][0]
        entry["arcs"] += arcs

    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pin":
            for name in arguments:
                add(name, attributes, timing_of(children))
        elif kind == "bus":
            shared = timing_of(children)
            members = [group for group in children if group[0] == "pin"]
            for name in bus_bits(arguments, attributes, types):
                add(name, attributes, shared)
            for _, names, member_attributes, member_children in members:
                for name in names:
                    add(name, member_attributes, timing_of(member_children))
    return pins


# Bit names and directions of the ports of one module
def verilog_ports(path, level):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path, "netlist"), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(level) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        stop("netlist", f"{path} has no module {level}")
    ports = {}
    for statement in match.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$",
                               statement, flags=re.S)
        if not declaration:
            continue
        direction, _, high, low, names = declaration.groups()
        for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
            name = name[1:] if name.startswith("\\") else name
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        stop("netlist", f"module {level} in {path} has no ports")
    return ports


def sdc_clock_ports(paths):
    clocks = set()
    for path in paths:
        for line in read_text(path, "sdc").splitlines():
            match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([^\]}]*)\}?\s*\]", line)
            if match:
                clocks.update(match.group(1).split())
    if not clocks:
        stop("sdc", f"no create_clock on a port in {' '.join(paths)}")
    return clocks


def check_liberty(args):
    ports = verilog_ports(args.netlist, args.level)
    pins = liberty_pins(args.liberty, args.level)
    clocks = sdc_clock_ports(args.sdc)
    view = args.liberty.rsplit("/", 1)[-1]

    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    turned = [f"{name} {pins[name]['direction']} for {ports[name]}" for name in set(ports) & set(pins)
              if pins[name]["direction"] != ports[name]]
    result(not missing and not extra and not turned, "liberty_ports",
           f"{args.level} {view}: {len(ports)} ports in the netlist, {len(pins)} in the Liberty; "
           f"{len(missing)} missing{' (' + show(missing) + ')' if missing else ''}, "
           f"{len(extra)} extra{' (' + show(extra) + ')' if extra else ''}, "
           f"{len(turned)} of another direction{' (' + show(turned) + ')' if turned else ''}")

    # An input has an arc when it is checked against a clock or drives an
    # output through the model, and an output when it is launched by a clock
    # or driven by an input
    related = set()
    for entry in pins.values():
        for kind, sources in entry["arcs"]:
            if LAUNCH.match(kind):
                related.update(sources)
    checked = [name for name in ports if name in pins and re.sub(r"\[\d+\]$", "", name) not in clocks]
    counted = {}
    for name in checked:
        entry = pins[name]
        pattern = CONSTRAINT if entry["direction"] == "input" else LAUNCH
        counted[name] = sum(1 for kind, _ in entry["arcs"] if pattern.match(kind))
        if entry["direction"] == "input" and name in related:
            counted[name] += 1
    without = [name for name in checked if counted[name] == 0]
    result(not without, "liberty_arcs",
           f"{args.level} {view}: {sum(counted.values())} arcs on {len(checked)} non-clock ports "
           f"(clocks {' '.join(sorted(clocks))}); "
           f"{len(without)} without an arc{' (' + show(without) + ')' if without else ''}")


# ---------------------------------------------------------------- slacks

# Rows of scripts/sdc_slack.tcl: kind, name, side (max or min), worst slack
# in ps or 'none'
def read_slacks(path):
    rows = {}
    for number, line in enumerate(read_text(path, "sdc_same").splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("max", "min") or \
                (fields[3] != "none" and not re.fullmatch(r"-?\d+\.\d", fields[3])):
            stop("sdc_same", f"{path} line {number} cannot be read: {line!r}")
        rows[tuple(fields[:3])] = fields[3]
    if not rows:
        stop("sdc_same", f"{path} holds no slack")
    return rows


def check_slacks(args):
    source = read_slacks(args.source)
    resolved = read_slacks(args.resolved)
    keys = sorted(set(source) | set(resolved))
    differ = [key for key in keys if source.get(key) != resolved.get(key)]
    for key in differ[:20]:
        print(f"check_views: {args.level} {args.mode} {args.corner} {' '.join(key)}: "
              f"{source.get(key, 'missing')} ps with the source, {resolved.get(key, 'missing')} ps resolved")
    timed = sum(1 for key in keys if source.get(key, "none") != "none")
    worst = {side: min((float(value) for key, value in source.items() if key[2] == side and value != "none"),
                       default=None) for side in ("max", "min")}
    shown = ", ".join(f"worst {'setup' if side == 'max' else 'hold'} {value:+.1f} ps"
                      for side, value in worst.items() if value is not None)
    result(not differ and timed > 0, "sdc_same",
           f"{args.level} {args.mode} {args.corner}: {len(keys)} worst slacks per clock and port group, {timed} timed, "
           f"{len(differ)} differ ({shown})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--level", required=True)
    pins.add_argument("--pin-order", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--gds", required=True)
    pins.add_argument("--layer-map", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--level", required=True)
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--sdc", required=True, nargs="+")
    slacks = commands.add_parser("slacks")
    slacks.add_argument("--level", required=True)
    slacks.add_argument("--mode", required=True)
    slacks.add_argument("--corner", required=True)
    slacks.add_argument("--source", required=True)
    slacks.add_argument("--resolved", required=True)
    args = parser.parse_args()
    if args.command == "pins":
        check_pins(args)
    elif args.command == "slacks":
        check_slacks(args)
    else:
        check_liberty(args)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
