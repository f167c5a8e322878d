#!/usr/bin/env python3
"""Two-state Verilog models of the standard cells that netlists use, from their Liberty views.

    power_cells.py --out CELLS.v --liberty LIB [--liberty LIB ...] [--skip CELL ...] NETLIST ...
"""

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Netlist cells
instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as channel:
            for line in channel:
                match = instance_pattern.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    cells.add(match.group(1))
    return cells


# Liberty groups
group_pattern = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
attribute_pattern = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path, wanted, cells):
    depth = 0
    cell = None
    group = None
    with open_text(path) as channel:
        for line in channel:
            opened = line.count("{")
            closed = line.count("}")
            match = group_pattern.match(line)
            if match and opened:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                if depth == 1 and kind == "cell":
                    cell = {"name": name, "pins": {}, "state": [], "icg": None} if name in wanted else None
                elif cell is not None and depth == 2:
                    if kind == "pin":
                        group = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        group = {"kind": kind, "nodes": [n.strip() for n in name.split(",")]}
                        cell["state"].append(group)
                    elif kind == "statetable":
                        group = None
                    elif kind in ("bus", "bundle"):
                        sys.exit(f"power_cells: {name}: {kind} groups are not modelled ({path})")
                    else:
                        group = None
            elif cell is not None:
                attribute = attribute_pattern.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                    elif depth == 3 and group is not None:
                        group[key] = value
            depth += opened - closed
            if cell is not None and depth == 1:
                if cell["pins"]:
                    cells.setdefault(cell["name"], cell)
                cell = None
            if depth <= 2:
                group = None


# Liberty expressions to Verilog
def expression(text, where):
    if re.search(r"[^A-Za-z0-9_!*+^()&| ]", text):
        sys.exit(f"power_cells: {where}: cannot read '{text}'")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Two operands side by side mean AND in Liberty
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", text):
        sys.exit(f"power_cells: {where}: implicit AND in '{text}' is not handled")
    return f"({text.strip()})"


def write_cell(cell, out):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output")
    if not outputs:
        sys.exit(f"power_cells: {name} has no output pin")
    out.write(f"module {name} ({', '.join(outputs + inputs)});\n")
    for pin in inputs:
        out.write(f"  input {pin};\n")
    for pin in outputs:
        out.write(f"  output {pin};\n")

    if cell["icg"] is not None:
        roles = {}
        for pin, attributes in pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attributes.get(role) == "true":
                    roles[role] = pin
        if cell["icg"] != "latch_posedge_precontrol" or len(roles) != 4:
            sys.exit(f"power_cells: {name}: clock gate type {cell['icg']} is not modelled")
        clock, enable = roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"]
        test, gated = roles["clock_gate_test_pin"], roles["clock_gate_out_pin"]
        out.write("  reg open;\n")
        out.write(f"  always_latch if (!{clock}) open = {enable} | {test};\n")
        out.write(f"  assign {gated} = {clock} & open;\nendmodule\n\n")
        return

    for number, state in enumerate(cell["state"]):
        where = f"{name} {state['kind']}"
        node, inverse = state["nodes"]
        if "clear" in state or "preset" in state:
            sys.exit(f"power_cells: {where}: asynchronous clear or preset is not modelled")
        out.write(f"  reg {node};\n  wire {inverse} = ~{node};\n")
        if state["kind"] == "ff":
            out.write(f"  wire clocked_{number} = {expression(state['clocked_on'], where)};\n")
            out.write(f"  always @(posedge clocked_{number}) {node} <= {expression(state['next_state'], where)};\n")
        else:
            out.write(f"  always_latch if {expression(state['enable'], where)} {node} = "
                      f"{expression(state['data_in'], where)};\n")
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            sys.exit(f"power_cells: {name}.{pin} has no function")
        out.write(f"  assign {pin} = {expression(function, name + '.' + pin)};\n")
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells with a model of their own")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlists) - set(arguments.skip)
    cells = {}
    for path in arguments.liberty:
        read_cells(path, wanted, cells)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"power_cells: no Liberty view of {' '.join(missing)}")

    with open(arguments.out, "w") as out:
        out.write("// Generated by scripts/power_cells.py from the cells' Liberty views; do not edit\n\n")
        # Only the netlist's own nets are dumped, so the cells need no trace code
        out.write("/* verilator tracing_off */\n\n")
        for name in sorted(cells):
            write_cell(cells[name], out)
    print(f"power_cells: {len(cells)} cell models written to {arguments.out}")


if __name__ == "__main__":
    main()
