#!/usr/bin/env python3
"""Cell census of a flat synthesized netlist, by group and by unit.

    cell_census.py --groups GROUPS [--by-unit] [--tsv] [--cells FILE] NETLIST
"""

import argparse
import bisect
import fnmatch
import re
import sys
from collections import defaultdict

COLUMNS = [
    ("registers", "registers"),
    ("register_inverters", "register inverters"),
    ("inverters_buffers", "other inverters, buffers"),
    ("select_hold", "select and hold"),
    ("adders_compares", "adders, compares"),
    ("other", "other gates"),
]

standard_cell = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
memory_cell = re.compile(r"^fake(ram|regfile)_\w+$")
standard_outputs = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
register_prefixes = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")


class CensusError(Exception):
    pass


# Lexer
token_pattern = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:#=])",
    re.S,
)


class Lexer:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.position = 0
        self.ahead = None
        self.previous = 0
        self.current = 0

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def line_text(self, offset):
        start = self.text.rfind("\n", 0, offset) + 1
        end = self.text.find("\n", offset)
        return self.text[start:end if end >= 0 else len(self.text)].rstrip()

    def fail(self, offset, message):
        raise CensusError(f"{self.path}:{self.line_of(offset)}: {message}\n    {self.line_text(offset)}")

    def fail_found(self, token, message):
        # A cut line shows up only at the next token, often on the following
        # line, so the error names the line of the last good token.
        found = "end of file" if token[0] == "end" else repr(token[1])
        line = self.line_of(self.previous)
        if self.line_of(token[2]) != line:
            found += f" on line {self.line_of(token[2])}"
        raise CensusError(f"{self.path}:{line}: {message}, found {found}\n    {self.line_text(self.previous)}")

    def next(self):
        token = self.ahead if self.ahead is not None else self.scan()
        self.ahead = None
        self.previous, self.current = self.current, token[2]
        return token

    def scan(self):
        text = self.text
        while True:
            if self.position >= len(text):
                return ("end", "", len(text))
            match = token_pattern.match(text, self.position)
            if match is None:
                self.fail(self.position, f"unexpected character {text[self.position]!r}")
            self.position = match.end()
            kind = match.lastgroup
            if kind not in ("space", "comment", "attribute"):
                return (kind, match.group(), match.start())

    def peek(self):
        if self.ahead is None:
            self.ahead = self.scan()
        return self.ahead

    def expect(self, value, context):
        token = self.next()
        if token[1] != value:
            self.fail_found(token, f"{context}: expected {value!r}")
        return token


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Netlist reader
def read_range(lexer, context):
    lexer.expect("[", context)
    high = lexer.next()
    if high[0] != "number":
        lexer.fail_found(high, f"{context}: expected a bit index")
    low = high
    if lexer.peek()[1] == ":":
        lexer.next()
        low = lexer.next()
        if low[0] != "number":
            lexer.fail_found(low, f"{context}: expected a bit index")
    lexer.expect("]", context)
    return int(high[1]), int(low[1])


def read_expression(lexer, context):
    """Return the items of a connection, most significant first."""
    token = lexer.next()
    if token[1] == "{":
        items = []
        while True:
            items.extend(read_expression(lexer, context))
            separator = lexer.next()
            if separator[1] == "}":
                return items
            if separator[1] != ",":
                lexer.fail_found(separator, f"{context}: expected ',' or '}}' in a concatenation")
    if token[0] == "constant":
        width = token[1].split("'")[0]
        return [("const", int(width) if width else 32, token[2])]
    if token[0] in ("name", "escaped"):
        if lexer.peek()[1] == "[":
            high, low = read_range(lexer, context)
            return [(token[1], (high, low), token[2])]
        return [(token[1], None, token[2])]
    lexer.fail_found(token, f"{context}: expected a net")


def read_netlist(path):
    with open(path) as channel:
        lexer = Lexer(path, channel.read())

    lexer.expect("module", "module header")
    module = lexer.next()
    if lexer.peek()[1] == "(":
        lexer.next()
        while True:
            token = lexer.next()
            if token[1] == ")":
                break
            if token[0] == "end":
                lexer.fail_found(token, "module header: expected ')'")
    lexer.expect(";", "module header")

    widths = {}
    directions = {}
    instances = []
    aliases = []
    while True:
        token = lexer.next()
        word = token[1]
        if token[0] == "end":
            lexer.fail_found(token, "expected endmodule")
        if word == "endmodule":
            break

        # declarations
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            context = f"declaration {word}"
            if lexer.peek()[1] in ("wire", "reg", "signed"):
                lexer.next()
            bounds = read_range(lexer, context) if lexer.peek()[1] == "[" else None
            while True:
                name = lexer.next()
                if name[0] not in ("name", "escaped"):
                    lexer.fail_found(name, f"{context}: expected a name")
                widths[name[1]] = bounds
                if word in ("input", "output", "inout"):
                    directions[name[1]] = word
                separator = lexer.next()
                if separator[1] == ";":
                    break
                if separator[1] != ",":
                    lexer.fail_found(separator, f"{context}: expected ',' or ';'")
            continue

        # assignments
        if word == "assign":
            while True:
                left = read_expression(lexer, "assign")
                lexer.expect("=", "assign")
                right = read_expression(lexer, "assign")
                aliases.append((left, right, token[2]))
                separator = lexer.next()
                if separator[1] == ";":
                    break
                if separator[1] != ",":
                    lexer.fail_found(separator, "assign: expected ',' or ';'")
            continue

        # instances
        if token[0] not in ("name", "escaped"):
            lexer.fail_found(token, "expected an instance")
        cell = word
        context = f"instance of {cell}"
        if lexer.peek()[1] == "#":
            lexer.next()
            lexer.expect("(", context)
            depth = 1
            while depth:
                skipped = lexer.next()
                if skipped[0] == "end" or skipped[1] == ";":
                    lexer.fail_found(skipped, f"{context}: expected the end of the parameters")
                depth += {"(": 1, ")": -1}.get(skipped[1], 0)
        name = lexer.next()
        if name[0] not in ("name", "escaped"):
            lexer.fail_found(name, f"{context}: expected an instance name")
        context = f"instance {plain(name[1])}"
        lexer.expect("(", context)
        pins = []
        if lexer.peek()[1] != ")":
            while True:
                dot = lexer.next()
                if dot[1] != ".":
                    lexer.fail_found(dot, f"{context}: expected a named connection")
                pin = lexer.next()
                if pin[0] not in ("name", "escaped"):
                    lexer.fail_found(pin, f"{context}: expected a pin name")
                lexer.expect("(", context)
                items = [] if lexer.peek()[1] == ")" else read_expression(lexer, context)
                close = lexer.next()
                # A connection cut at the end of its line still closes on the
                # next one, at the parenthesis of the instance.
                if close[1] != ")" or "\n" in lexer.text[lexer.previous:close[2]]:
                    lexer.fail_found(close, f"{context}: connection .{pin[1]} is cut short")
                pins.append((pin[1], items))
                separator = lexer.next()
                if separator[1] == ")":
                    break
                if separator[1] != ",":
                    lexer.fail_found(separator, f"{context}: expected ',' or ')'")
        else:
            lexer.next()
        lexer.expect(";", context)
        instances.append((cell, plain(name[1]), token[2], pins))

    def bits(items):
        result = []
        for net, bounds, offset in items:
            if net == "const":
                result.extend([None] * bounds)
                continue
            if net not in widths:
                lexer.fail(offset, f"net {plain(net)} is not declared")
            declared = widths[net]
            if bounds is None:
                bounds = declared
            elif declared is None:
                lexer.fail(offset, f"net {plain(net)} is a scalar")
            if bounds is None:
                result.append(net)
                continue
            high, low = bounds
            step = -1 if high >= low else 1
            result.extend(f"{net}[{index}]" for index in range(high, low + step, step))
        return result

    resolved = []
    for cell, name, offset, pins in instances:
        resolved.append((cell, name, offset, [(pin, bits(items)) for pin, items in pins]))
    links = []
    for left, right, offset in aliases:
        left_bits, right_bits = bits(left), bits(right)
        if len(left_bits) != len(right_bits):
            lexer.fail(offset, "assign of unequal widths")
        links.extend(zip(left_bits, right_bits))
    ports = {}
    for net, direction in directions.items():
        ports[net] = (direction, bits([(net, None, 0)]))
    return plain(module[1]), resolved, ports, links, lexer


# Groups file
def read_groups(path):
    rules = []
    order = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.split("\t") if field.strip()]
            if len(fields) != 2:
                raise CensusError(f"{path}:{number}: expected pattern<TAB>group\n    {line}")
            pattern, group = fields
            text = pattern
            if group not in order:
                order.append(group)
            if pattern.startswith("port:"):
                kind, pattern = "port", pattern[5:]
            elif "/" in pattern:
                kind = "pin"
            else:
                kind = "instance"
            rules.append({"kind": kind, "text": text, "group": group, "hits": 0, "line": number,
                          "match": re.compile(fnmatch.translate(pattern)).match})
    return rules, order


def match_group(rules, kind, name):
    for rule in rules:
        if rule["kind"] == kind and rule["match"](name):
            rule["hits"] += 1
            return rule["group"]
    return None


# Cell classes
def cell_kind(cell):
    if memory_cell.match(cell):
        return "memory", cell
    match = standard_cell.match(cell)
    if not match:
        return "block", cell
    base = match.group(1).upper()
    if base.startswith("ICG"):
        return "clock gate", base
    if base.startswith(register_prefixes):
        return "register", base
    return "logic", base


def logic_column(base):
    if base.startswith(("INV", "CKINV")):
        return "inverters_buffers"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "inverters_buffers"
    if base.startswith(("AO", "OA", "A2O1A1", "O2A1O1", "MUX")):
        return "select_hold"
    if base.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
        return "adders_compares"
    return "other"


def is_clock_pin(kind, pin):
    if kind == "memory":
        return pin.lower().endswith("clk")
    return pin == "CLK"


# Units
instance_component = re.compile(r"^[ug]_\w+(\[\d+\])*$")


def unit_of(name, known_paths, depth=2):
    parts = name.split(".")
    taken = []
    for part in parts[:-1]:
        candidate = ".".join(taken + [part])
        if candidate in known_paths or instance_component.match(part):
            taken.append(part)
            if len(taken) == depth:
                break
        else:
            break
    return ".".join(taken) if taken else "(top)"


def census(netlist_path, groups_path):
    module, instances, ports, links, lexer = read_netlist(netlist_path)
    rules, order = read_groups(groups_path)
    group_index = {group: index for index, group in enumerate(order)}

    # net aliases from assign statements
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in links:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    kinds = []
    for cell, name, offset, pins in instances:
        kinds.append(cell_kind(cell))

    # drivers
    driver = {}
    for net, (direction, bits) in ports.items():
        if direction == "input":
            for bit in bits:
                driver[root(bit)] = ("port", net)
    for index, (cell, name, offset, pins) in enumerate(instances):
        kind = kinds[index][0]
        if kind == "block":
            continue
        for pin, bits in pins:
            output = pin.endswith("_out") if kind == "memory" else pin in standard_outputs
            if not output:
                continue
            for bit in bits:
                if bit is None:
                    continue
                bit = root(bit)
                if bit in driver:
                    lexer.fail(offset, f"net {plain(bit)} has a second driver, {name}.{pin}")
                driver[bit] = (index, pin)

    # Block pins have no direction in the netlist. A pin on a net with another
    # driver is taken as an input, and any other pin as an output.
    block_inputs = set()
    for index, (cell, name, offset, pins) in enumerate(instances):
        if kinds[index][0] != "block":
            continue
        for pin, bits in pins:
            for bit in bits:
                if bit is not None and root(bit) in driver and driver[root(bit)][0] != index:
                    block_inputs.add((index, pin))

    # endpoints and readers
    endpoint_group = []
    net_endpoints = defaultdict(list)
    net_logic = defaultdict(list)
    owner_group = {}

    for index, (cell, name, offset, pins) in enumerate(instances):
        kind = kinds[index][0]
        if kind in ("register", "memory", "clock gate"):
            owner_group[index] = match_group(rules, "instance", name)
        for pin, bits in pins:
            if kind == "logic":
                if pin in standard_outputs:
                    continue
                for bit in bits:
                    if bit is not None:
                        net_logic[root(bit)].append(index)
                continue
            if kind == "block":
                if (index, pin) not in block_inputs:
                    continue
                group = match_group(rules, "pin", f"{name}/{pin}")
            else:
                output = pin.endswith("_out") if kind == "memory" else pin in standard_outputs
                if output or is_clock_pin(kind, pin):
                    continue
                group = owner_group[index]
            for bit in bits:
                if bit is not None:
                    net_endpoints[root(bit)].append(len(endpoint_group))
                    endpoint_group.append(group)
    for net, (direction, bits) in ports.items():
        if direction != "output":
            continue
        group = match_group(rules, "port", plain(net))
        for bit in bits:
            net_endpoints[root(bit)].append(len(endpoint_group))
            endpoint_group.append(group)

    # Endpoint numbers are laid out group by group, so that a cell whose
    # reach lies within one group's range needs no counting.
    slots = len(order)
    counts = [0] * (slots + 1)
    for group in endpoint_group:
        counts[group_index[group] if group is not None else slots] += 1
    bases = [0] * (slots + 2)
    for slot in range(slots + 1):
        bases[slot + 1] = bases[slot] + counts[slot]
    filled = bases[:-1]
    renumber = []
    for group in endpoint_group:
        slot = group_index[group] if group is not None else slots
        renumber.append(filled[slot])
        filled[slot] += 1

    # combinational graph
    logic = [index for index, kind in enumerate(kinds) if kind[0] == "logic"]
    successors = {}
    direct = {}
    indegree = dict.fromkeys(logic, 0)
    for index in logic:
        endpoints = 0
        following = []
        for pin, bits in instances[index][3]:
            if pin not in standard_outputs:
                continue
            for bit in bits:
                if bit is None:
                    continue
                bit = root(bit)
                for endpoint in net_endpoints.get(bit, ()):
                    endpoints |= 1 << renumber[endpoint]
                following.extend(net_logic.get(bit, ()))
        direct[index] = endpoints
        successors[index] = following
        for successor in following:
            indegree[successor] += 1

    ready = [index for index in logic if indegree[index] == 0]
    topological = []
    while ready:
        index = ready.pop()
        topological.append(index)
        for successor in successors[index]:
            indegree[successor] -= 1
            if indegree[successor] == 0:
                ready.append(successor)
    looped = [index for index in logic if indegree[index] > 0]

    reach = {}
    for index in reversed(topological):
        bits = direct[index]
        for successor in successors[index]:
            bits |= reach.get(successor, 0)
        reach[index] = bits
    for index in looped:
        bits = direct[index]
        for successor in successors[index]:
            bits |= reach.get(successor, direct[successor])
        reach[index] = bits

    # attribution
    group_of = {}
    spread = {}
    shared = 0
    by_path = 0
    unassigned = []
    for index, (cell, name, offset, pins) in enumerate(instances):
        kind = kinds[index][0]
        if kind == "block":
            continue
        if kind != "logic":
            group = owner_group[index]
        else:
            group = None
            bits = reach[index]
            if bits:
                low = bisect.bisect_right(bases, (bits & -bits).bit_length() - 1) - 1
                high = bisect.bisect_right(bases, bits.bit_length() - 1) - 1
                if low == high:
                    group = order[low] if low < slots else None
                else:
                    best, best_count, reached = None, 0, []
                    for slot in range(low, min(high, slots - 1) + 1):
                        size = bases[slot + 1] - bases[slot]
                        count = ((bits >> bases[slot]) & ((1 << size) - 1)).bit_count()
                        if count:
                            reached.append(f"{order[slot]}:{count}")
                            if count > best_count:
                                best, best_count = slot, count
                    if best is not None:
                        group = order[best]
                        if len(reached) > 1:
                            shared += 1
                            spread[index] = ",".join(reached)
            if group is None:
                group = match_group(rules, "instance", name)
                by_path += 1
        if group is None:
            unassigned.append(name)
        group_of[index] = group

    # register outputs
    register_driven = set()
    for net, source in driver.items():
        if source[0] != "port" and kinds[source[0]][0] == "register":
            register_driven.add(net)

    # table rows
    known_paths = set()
    for index, (cell, name, offset, pins) in enumerate(instances):
        if kinds[index][0] == "register":
            continue
        parts = name.split(".")
        for depth in range(1, len(parts)):
            known_paths.add(".".join(parts[:depth]))

    rows = {group: dict.fromkeys([key for key, _ in COLUMNS], 0) for group in order}
    units = defaultdict(lambda: dict.fromkeys([key for key, _ in COLUMNS], 0))
    cells = []
    blocks = defaultdict(int)
    memories = 0
    clock_gates = 0
    for index, (cell, name, offset, pins) in enumerate(instances):
        kind, base = kinds[index]
        if kind == "block":
            blocks[cell] += 1
            continue
        if kind == "register":
            column = "registers"
        elif kind == "logic":
            column = logic_column(base)
            if base.startswith(("INV", "CKINV")):
                inputs = [bit for pin, bits in pins if pin not in standard_outputs for bit in bits]
                if inputs and inputs[0] is not None and root(inputs[0]) in register_driven:
                    column = "register_inverters"
        else:
            column = "other"
            memories += kind == "memory"
            clock_gates += kind == "clock gate"
        group = group_of[index]
        unit = unit_of(name, known_paths)
        if group is not None:
            rows[group][column] += 1
        units[unit][column] += 1
        cells.append((name, cell, column, group, unit, spread.get(index, "")))

    unused = [rule for rule in rules if rule["hits"] == 0]
    return {
        "module": module,
        "instances": len(instances),
        "rows": rows,
        "order": order,
        "units": units,
        "cells": cells,
        "shared": shared,
        "by_path": by_path,
        "looped": len(looped),
        "unassigned": unassigned,
        "blocks": dict(blocks),
        "memories": memories,
        "clock_gates": clock_gates,
        "unused": unused,
    }


# Output
def with_total(row):
    values = [row[key] for key, _ in COLUMNS]
    return values + [sum(values)]


def table(title, rows):
    header = [title] + [label for _, label in COLUMNS] + ["total"]
    body = [[name] + [str(value) for value in with_total(row)] for name, row in rows]
    total = dict.fromkeys([key for key, _ in COLUMNS], 0)
    for _, row in rows:
        for key in total:
            total[key] += row[key]
    footer = ["total"] + [str(value) for value in with_total(total)]
    widths = [max(len(line[column]) for line in [header] + body + [footer]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(fields):
        cells = [fields[0].ljust(widths[0])] + [field.rjust(width) for field, width in zip(fields[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    lines = [rule, line(header), rule] + [line(fields) for fields in body] + [line(footer), rule]
    return "\n".join(lines)


def counted_as(count, one, many):
    return f"{count} {one if count == 1 else many}"


def summary(result):
    counted = len(result["cells"])
    left_out = sum(result["blocks"].values())
    lines = [f"{result['instances']} cells in the netlist of {result['module']}, {counted} counted."]
    for cell, count in sorted(result["blocks"].items()):
        lines.append(f"{counted_as(count, 'instance', 'instances')} of the block {cell} left out of the counts.")
    shared = counted_as(result["shared"], "combinational cell reaches", "combinational cells reach")
    lines.append(f"{shared} endpoints of more than one group and go to the group with the most endpoints.")
    by_path = counted_as(result["by_path"], "combinational cell reaches", "combinational cells reach")
    lines.append(f"{by_path} no endpoint of a group and go by the instance path.")
    if result["memories"] or result["clock_gates"]:
        memories = counted_as(result["memories"], "memory", "memories")
        gates = counted_as(result["clock_gates"], "clock gate", "clock gates")
        lines.append(f"Other gates include {memories} and {gates}.")
    if result["looped"]:
        lines.append(f"{counted_as(result['looped'], 'cell sits', 'cells sit')} on combinational loops.")
    for rule in result["unused"]:
        lines.append(f"Pattern {rule['text']} (line {rule['line']}, {rule['group']}) matches nothing.")
    if counted + left_out != result["instances"]:
        lines.append("The counts do not add up to the netlist.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by group and by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--groups", required=True, help="pattern<TAB>group lines, first match wins")
    parser.add_argument("--by-unit", action="store_true", help="add a table by instance path to depth 2")
    parser.add_argument("--tsv", action="store_true", help="tab-separated rows instead of tables")
    parser.add_argument("--cells", help="write each cell with its class, group, unit and shared endpoints here")
    arguments = parser.parse_args()

    try:
        result = census(arguments.netlist, arguments.groups)
    except (CensusError, OSError) as error:
        print(f"cell_census: {error}", file=sys.stderr)
        return 1

    group_rows = [(group, result["rows"][group]) for group in result["order"]]
    unit_rows = sorted(result["units"].items(), key=lambda item: (-sum(item[1].values()), item[0]))

    if arguments.tsv:
        print("\t".join(["table", "name"] + [key for key, _ in COLUMNS] + ["total"]))
        tables = [("group", group_rows)] + ([("unit", unit_rows)] if arguments.by_unit else [])
        for title, rows in tables:
            total = dict.fromkeys([key for key, _ in COLUMNS], 0)
            for name, row in rows:
                print("\t".join([title, name] + [str(value) for value in with_total(row)]))
                for key in total:
                    total[key] += row[key]
            print("\t".join([title, "total"] + [str(value) for value in with_total(total)]))
        for line in summary(result):
            print(line, file=sys.stderr)
    else:
        print(table("group", group_rows))
        print()
        for line in summary(result):
            print(line)
        if arguments.by_unit:
            print()
            print(table("unit", unit_rows))

    if arguments.cells:
        with open(arguments.cells, "w") as channel:
            channel.write("instance\tcell\tcolumn\tgroup\tunit\tshared endpoints\n")
            for name, cell, column, group, unit, reached in result["cells"]:
                channel.write(f"{name}\t{cell}\t{column}\t{group or ''}\t{unit}\t{reached}\n")

    if result["unassigned"]:
        shown = ", ".join(result["unassigned"][:10])
        print(f"cell_census: {len(result['unassigned'])} cells match no group, such as {shown}", file=sys.stderr)
        return 1
    if len(result["cells"]) + sum(result["blocks"].values()) != result["instances"]:
        print("cell_census: the counts do not add up to the netlist", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
