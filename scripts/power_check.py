#!/usr/bin/env python3
"""Idle against sustained standard-cell power, per level and for the chip.

    power_check.py --limit 0.15 --sectors 8 --window-cycles BUSY,IDLE
                   --sector BUSY_DIR IDLE_DIR --top BUSY_DIR IDLE_DIR [--out SUMMARY]
"""

import argparse
import re
import sys

problems = []


def problem(text):
    problems.append(text)


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        problem(f"cannot read {path}: {error.strerror}")
        return None


row_pattern = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")


# Standard-cell power is the sequential, combinational and clock groups;
# macros are shown apart
def read_power(folder):
    source = read(f"{folder}/power.txt")
    text = read(f"{folder}/power.txt.power")
    if text is None:
        return None
    groups = {}
    for line in text.splitlines():
        match = row_pattern.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        problem(f"{folder}/power.txt.power: the group table is incomplete ({', '.join(sorted(groups)) or 'no rows'})")
        return None
    if groups["Pad"][3] != 0.0:
        problem(f"{folder}: pad power {groups['Pad'][3]:.3e} W is not expected in this design")
    details = dict(line.split(" ", 1) for line in (source or "").splitlines() if " " in line)
    if not {"corner", "layout", "parasitics", "activity"} <= set(details):
        problem(f"{folder}/power.txt does not name the corner, netlist, parasitics and activity")
    cells = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
    return {"source": details, "cells": cells, "clock": groups["Clock"][3], "sequential": groups["Sequential"][3],
            "combinational": groups["Combinational"][3], "macros": groups["Macro"][3],
            "leakage": sum(groups[name][2] for name in ("Sequential", "Combinational", "Clock"))}


def read_annotation(folder):
    text = read(f"{folder}/power.txt.annotation")
    if text is None:
        return None
    counts = {}
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Za-z][A-Za-z ]*?)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1).strip()] = int(match.group(2))
        elif line.strip():
            problem(f"{folder}/power.txt.annotation: cannot read '{line.strip()}'")
    if "saif" not in counts:
        problem(f"{folder}: no pin was annotated from the SAIF")
        return None
    # Pins on no net (unused outputs) keep no activity; more than 1% means
    # that names did not match
    total = counts["saif"] + counts.get("unannotated", 0)
    if counts.get("unannotated", 0) > 0.01 * total:
        problem(f"{folder}: {counts['unannotated']} of {total} pins have no activity from the SAIF")
    return counts


def read_run(folder, mode, cycles, marker_least):
    text = read(f"{folder}/sim.log")
    if text is None:
        return None
    lines = text.splitlines()
    if "BENCH FAIL" in text or "BENCH PASS" not in lines or "simulator exit 0" not in lines:
        problem(f"{folder}/sim.log: the bench did not pass on the netlist")
    if "POWER FAIL" in text:
        problem(f"{folder}/sim.log: " + re.search(r"POWER FAIL: (.*)", text).group(1))
    window = re.search(r"POWER window (\w+) from ([\d.]+) ns to ([\d.]+) ns, (\d+) core cycles \(cycles (\d+) to (\d+)\)", text)
    edges = re.search(r"POWER (.+?) rising edges in the window: (\d+)", text)
    steady = re.search(r"POWER every gate enable low throughout: (\d)", text)
    closed = re.search(r"POWER gates closed throughout: (\d+) of (\d+)", text)
    gates = re.findall(r"POWER gate (\S+): (\d+) gated clock rising edges", text)
    if not (window and edges and steady and closed and gates):
        problem(f"{folder}/sim.log: the window report is missing")
        return None
    run = {"mode": window.group(1), "from": float(window.group(2)), "to": float(window.group(3)),
           "cycles": int(window.group(4)), "first": int(window.group(5)), "last": int(window.group(6)),
           "markers": int(edges.group(2)), "marker": edges.group(1), "steady": steady.group(1) == "1",
           "closed": int(closed.group(1)), "gates": int(closed.group(2)),
           "gate_edges": {name: int(count) for name, count in gates}}
    if run["mode"] != mode:
        problem(f"{folder}: a {run['mode']} window where a {mode} one was due")
    if run["cycles"] != cycles:
        problem(f"{folder}: the window lasted {run['cycles']} cycles, not {cycles}")
    if mode == "busy" and run["markers"] < marker_least:
        problem(f"{folder}: only {run['markers']} events in the sustained window")
    if mode == "idle" and not run["steady"]:
        problem(f"{folder}: a gate enable rose inside the idle window")
    return run


def level_figures(name, busy_folder, idle_folder, cycles):
    busy = read_power(busy_folder)
    idle = read_power(idle_folder)
    annotations = (read_annotation(busy_folder), read_annotation(idle_folder))
    runs = (read_run(busy_folder, "busy", cycles[0], 2), read_run(idle_folder, "idle", cycles[1], 0))
    if runs[1] is not None and runs[1]["closed"] != runs[1]["gates"]:
        open_gates = [gate for gate, count in runs[1]["gate_edges"].items() if count]
        problem(f"{name}: clock gates open in the idle window: {' '.join(open_gates)}")
    return {"name": name, "busy": busy, "idle": idle, "annotations": annotations, "runs": runs}


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--sectors", type=int, required=True)
    parser.add_argument("--window-cycles", required=True)
    parser.add_argument("--sector", nargs=2, required=True)
    parser.add_argument("--top", nargs=2, required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    cycles = [int(value) for value in arguments.window_cycles.split(",")]

    levels = [level_figures("sector", *arguments.sector, cycles), level_figures("top", *arguments.top, cycles)]
    complete = all(level["busy"] and level["idle"] for level in levels)

    rows = [["level", "window", "cycles", "ns", "std cells mW", "of which clock mW", "macros mW", "idle/sustained"]]
    for level in levels:
        for key, figures, run in (("sustained", level["busy"], level["runs"][0]), ("idle", level["idle"], level["runs"][1])):
            if figures is None or run is None:
                rows.append([level["name"], key, "-", "-", "missing", "-", "-", "-"])
                continue
            ratio = ""
            if key == "idle" and level["busy"]:
                ratio = f"{100 * figures['cells'] / level['busy']['cells']:.1f}%"
            rows.append([level["name"], key, f"{run['first']}-{run['last']}", f"{run['from']:.1f}-{run['to']:.1f}",
                         milliwatts(figures["cells"]), milliwatts(figures["clock"]), milliwatts(figures["macros"]), ratio])

    lines = [table(rows), ""]
    for level in levels:
        for key in ("busy", "idle"):
            source = (level[key] or {}).get("source", {})
            lines.append(f"{level['name']} {'sustained' if key == 'busy' else 'idle'}: corner {source.get('corner', '?')}, "
                         f"netlist {source.get('layout', '?')}, parasitics {source.get('parasitics', '?')}")
    for level in levels:
        for key, annotation in zip(("sustained", "idle"), level["annotations"]):
            if annotation:
                lines.append(f"{level['name']} {key}: pins annotated from SAIF {annotation['saif']}, "
                             f"unannotated {annotation.get('unannotated', 0)}")
        run = level["runs"][1]
        if run:
            lines.append(f"{level['name']} idle window: gates closed throughout {run['closed']} of {run['gates']}")
    lines.append("")

    if complete:
        sector, top = levels
        busy = arguments.sectors * sector["busy"]["cells"] + top["busy"]["cells"]
        idle = arguments.sectors * sector["idle"]["cells"] + top["idle"]["cells"]
        ratio = idle / busy
        lines.append(f"chip ({arguments.sectors} sectors and the top): sustained {milliwatts(busy)} mW, "
                     f"idle {milliwatts(idle)} mW, idle/sustained {100 * ratio:.1f}% (limit {100 * arguments.limit:.0f}%)")
        if ratio > arguments.limit:
            problem(f"chip idle standard-cell power is {100 * ratio:.1f}% of sustained, over the {100 * arguments.limit:.0f}% limit")
    else:
        problem("the chip figure cannot be formed, because a level's power is missing")

    for text in problems:
        lines.append(f"FAIL: {text}")
    lines.append("check-idle-power: " + ("FAIL" if problems else "PASS"))
    report = "\n".join(lines)
    print(report)
    if arguments.out:
        with open(arguments.out, "w") as channel:
            channel.write(report + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
