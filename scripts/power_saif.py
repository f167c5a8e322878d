#!/usr/bin/env python3
"""SAIF on the netlist's cell pins from the VCD of one measurement window.

    power_saif.py --vcd RUN.vcd --log RUN.log --scope power_harness.bench.dut
                  --netlist NET.v --name topo_sector --out WINDOW.saif
"""

import argparse
import re
import sys

# Netlist pins
instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
port_pattern = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as channel:
        text = channel.read()
    ports = []
    for _, _, msb, lsb, name in port_pattern.findall(text):
        if msb:
            high, low = int(msb), int(lsb)
            step = -1 if high >= low else 1
            ports.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            ports.append(name)
    aliases = {net_name(left): net_name(right) for left, right in assign_pattern.findall(text)}
    instances = []
    for cell, name, body in instance_pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, connection in pin_pattern.findall(body):
            if connection.startswith("{"):
                bits = [b for b in re.split(r",\s*", connection[1:-1].strip()) if b]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{width - 1 - index}]", net_name(bit)))
            elif connection:
                pins.append((pin, net_name(connection)))
        instances.append((name.lstrip("\\").strip(), pins))
    return ports, aliases, instances


# VCD window
class Signal:
    __slots__ = ("value", "since", "t0", "t1", "tx", "tc", "ig")

    def __init__(self):
        self.value = "x"
        self.since = None
        self.t0 = self.t1 = self.tx = self.tc = self.ig = 0


def read_vcd(path, scope, start_ns, end_ns):
    wanted = scope.split(".")
    stack = []
    codes = {}
    scale = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                scale = " ".join(words[1:-1]) if words[-1] == "$end" else next(channel).strip()
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == wanted:
                width, code, name = int(words[2]), words[3], words[4]
                # Escaped identifiers keep their backslash in some dumps
                name = name[1:] if name.startswith("\\") else name
                rest = words[5:-1]
                if width == 1 and not rest:
                    codes.setdefault(code, []).append([name])
                else:
                    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest[0] if rest else "")
                    if not match:
                        sys.exit(f"power_saif: cannot read the range of {line.strip()}")
                    high = int(match.group(1))
                    low = int(match.group(2) or match.group(1))
                    step = -1 if high >= low else 1
                    codes.setdefault(code, []).append([f"{name}[{bit}]" for bit in range(high, low + step, step)])
            elif words[0] == "$enddefinitions":
                break
        if not codes:
            sys.exit(f"power_saif: no signal under {scope} in {path}")
        units = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}
        match = re.fullmatch(r"(\d+)\s*([a-z]+)", scale or "")
        if not match or match.group(2) not in units:
            sys.exit(f"power_saif: cannot read the time scale '{scale}'")
        tick = int(match.group(1)) * units[match.group(2)]
        start = round(start_ns * 1e-9 / tick)
        end = round(end_ns * 1e-9 / tick)

        signals = {code: [Signal() for _ in names[0]] for code, names in codes.items()}
        now = None
        started = False

        def change(code, value):
            bits = signals.get(code)
            if bits is None:
                return
            if len(value) < len(bits):
                pad = "0" if value[0] in "01" else value[0]
                value = pad * (len(bits) - len(value)) + value
            for signal, new in zip(bits, value):
                if new == "z":
                    new = "x"
                old = signal.value
                if new == old:
                    continue
                # The dump's first values at the window start are no transition
                if started and not (old == "x" and now == signal.since):
                    spent = now - signal.since
                    if old == "0":
                        signal.t0 += spent
                    elif old == "1":
                        signal.t1 += spent
                    else:
                        signal.tx += spent
                    if old in "01" and new in "01":
                        signal.tc += 1
                    else:
                        signal.ig += 1
                signal.value = new
                signal.since = now

        # Values before the window only set the state it starts from
        for line in channel:
            head = line[0] if line else ""
            if head == "#":
                now = int(line[1:])
                if now > end:
                    break
                if not started and now >= start:
                    started = True
                    for bits in signals.values():
                        for signal in bits:
                            signal.since = start
            elif line.startswith(("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment")) or not line.strip():
                continue
            elif head in "01xzXZ":
                change(line[1:].strip(), head.lower())
            elif head in "bB":
                value, code = line[1:].split()
                change(code, value.lower())
            elif head in "rR":
                sys.exit("power_saif: real values are not expected in a netlist dump")
            else:
                sys.exit(f"power_saif: cannot read '{line.strip()}'")
    if not started or now is None or now < end:
        sys.exit(f"power_saif: {path} does not cover the window {start} to {end}")

    activity = {}
    for code, bits in signals.items():
        for index, signal in enumerate(bits):
            spent = end - signal.since
            if signal.value == "0":
                signal.t0 += spent
            elif signal.value == "1":
                signal.t1 += spent
            else:
                signal.tx += spent
            for names in codes[code]:
                activity[names[index]] = signal
    return scale, start, end, activity


# read_saif matches these names as they are; other characters are escaped.
# A '/' would be taken as the divider, so a name with one stops the script.
def escape(name):
    if "/" in name:
        sys.exit(f"power_saif: '{name}' holds the hierarchy divider")
    return re.sub(r"([^A-Za-z0-9_.$\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the harness's window line")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--name", required=True, help="instance name written around the design")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read_saif takes activity on instance pins, so each cell pin gets the
    # activity of its net and each port that of its own net
    ports, aliases, instances = read_netlist(arguments.netlist)
    with open(arguments.log) as channel:
        window = re.search(r"^POWER window \w+ from ([\d.]+) ns to ([\d.]+) ns", channel.read(), re.M)
    if not window:
        sys.exit(f"power_saif: no window in {arguments.log}")
    start, end = (float(value) for value in window.groups())
    scale, start, end, activity = read_vcd(arguments.vcd, arguments.scope, start, end)

    def lookup(net):
        seen = set()
        while net not in activity and net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return activity.get(net)

    missing = set()
    constant_pins = 0

    def entry(pin, net):
        nonlocal constant_pins
        if re.fullmatch(r"1'b[01]", net):
            constant_pins += 1
            high = net.endswith("1")
            duration = end - start
            return f"({escape(pin)} (T0 {0 if high else duration}) (T1 {duration if high else 0}) (TX 0) (TC 0) (IG 0))"
        signal = lookup(net)
        if signal is None:
            missing.add(net)
            return None
        return f"({escape(pin)} (T0 {signal.t0}) (T1 {signal.t1}) (TX {signal.tx}) (TC {signal.tc}) (IG {signal.ig}))"

    match = re.fullmatch(r"(\d+)\s*([a-z]+)", scale or "")
    if not match:
        sys.exit(f"power_saif: cannot read the time scale '{scale}'")
    with open(arguments.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        out.write(f"(DESIGN \"{arguments.name}\")\n(PROGRAM_NAME \"scripts/power_saif.py\")\n")
        out.write(f"(DIVIDER / )\n(TIMESCALE {match.group(1)} {match.group(2)})\n(DURATION {end - start})\n")
        out.write(f"(INSTANCE {escape(arguments.name)}\n  (NET\n")
        for port in ports:
            line = entry(port, port)
            if line:
                out.write(f"    {line}\n")
        out.write("  )\n")
        for name, pins in instances:
            lines = [entry(pin, net) for pin, net in pins]
            out.write(f"  (INSTANCE {escape(name)}\n    (NET\n")
            for line in lines:
                if line:
                    out.write(f"      {line}\n")
            out.write("    )\n  )\n")
        out.write(")\n)\n")

    toggles = sum(signal.tc for signal in set(activity.values()))
    print(f"power_saif: window {start} to {end} {match.group(2)}, {len(instances)} instances, "
          f"{len(activity)} nets, {toggles} toggles, {constant_pins} pins tied")
    if missing:
        sample = " ".join(sorted(missing)[:5])
        sys.exit(f"power_saif: {len(missing)} nets of the netlist are not in the dump ({sample} ...)")


if __name__ == "__main__":
    main()
