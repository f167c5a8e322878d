#!/usr/bin/env python3
"""Broken copies of a gate-level netlist, which the simulation checks must fail.

    gate_break.py cut-si      IN OUT --report R --chain K   SI of chain K's last flop left open
    gate_break.py swap-first  IN OUT --report R --chain K   chain K's first two flops swapped
    gate_break.py swap-thread IN OUT --chain K              sectors 2 and 3 swapped in top chain K
    gate_break.py port-short  IN OUT                        scan_out nets named as the ports again
    gate_break.py float-d     IN OUT --port P               D of the flop behind output P left open

Each edit must change the netlist, or the script stops.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |[^\s(]+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")
ASSIGN = re.compile(r"^ assign (\S+) = (\\\S+ |\S+);$", re.M)
OUTPUT_PINS = {"Y", "QN", "H", "L", "GCLK", "CON", "SN"}
# Buffers, including the hold buffers that repair inserts
BUFFERS = ("BUF", "HB")


def fail(message):
    sys.exit(f"gate_break: {message}")


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.connections = {}
        for match in INSTANCE.finditer(text):
            name = plain(match.group(2))
            self.instances[name] = match
            self.connections[name] = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}

    def instance(self, name):
        if name not in self.instances:
            fail(f"no instance {name}")
        return self.instances[name]

    def pins(self, name):
        match = self.instance(name)
        return {pin: net.strip() for pin, net in PIN.findall(match.group(3))}

    def cell(self, name):
        return self.instance(name).group(1)

    def drivers(self):
        driven = {}
        for name, pins in self.connections.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    driven[net] = name
        return driven

    def set_pins(self, edits):
        """edits: {instance: {pin: net}}; all are applied in one pass"""
        spans = []
        for name, pins in edits.items():
            match = self.instance(name)
            body = match.group(3)
            for pin, net in pins.items():
                net = net.strip()
                if net.startswith("\\"):
                    net += " "
                body, count = re.subn(rf"\.{pin}\(((?:[^()]|\([^()]*\))*)\)", lambda _: f".{pin}({net})", body)
                if count != 1:
                    fail(f"{name} has {count} pins {pin}")
            spans.append((match.start(3), match.end(3), body))
        text = self.text
        for start, end, body in sorted(spans, reverse=True):
            text = text[:start] + body + text[end:]
        return text


def report_flops(path, chain):
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "chain" and int(fields[1]) == chain:
                return plain(fields[4]), plain(fields[5])
    fail(f"{path} has no chain {chain}")


def successor(netlist, flop):
    """The flop whose SI is driven by this flop's QN, straight or through buffers"""
    nets = {netlist.connections[flop]["QN"]}
    for _ in range(16):
        found = [name for name, pins in netlist.connections.items()
                 if netlist.cell(name).startswith("SDFH") and pins.get("SI") in nets]
        if found:
            if len(found) != 1:
                fail(f"{flop} feeds {len(found)} scan inputs")
            return found[0]
        buffered = {pins["Y"] for name, pins in netlist.connections.items()
                    if netlist.cell(name).startswith(BUFFERS) and pins.get("A") in nets}
        if not buffered:
            break
        nets = buffered
    fail(f"no scan flop follows {flop}")


def concatenation_bit(netlist, instance, pin, bit):
    nets = [net.strip() for net in netlist.pins(instance)[pin].strip("{}").split(",")]
    if len(nets) != 8:
        fail(f"{instance}.{pin} is not an 8-bit concatenation")
    return nets, 7 - bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut-si", "swap-first", "swap-thread", "port-short", "float-d"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--report")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--port")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    netlist = Netlist(text)

    if args.mode == "cut-si":
        _, last = report_flops(args.report, args.chain)
        result = netlist.set_pins({last: {"SI": ""}})
        print(f"gate_break: SI of {last} (end of chain {args.chain}) left open")

    elif args.mode == "swap-first":
        # scan_in -> first -> second -> third becomes scan_in -> second -> first -> third
        first, _ = report_flops(args.report, args.chain)
        second = successor(netlist, first)
        third = successor(netlist, second)
        first_pins, second_pins = netlist.pins(first), netlist.pins(second)
        result = netlist.set_pins({
            second: {"SI": first_pins["SI"]},
            first: {"SI": second_pins["QN"]},
            third: {"SI": first_pins["QN"]},
        })
        print(f"gate_break: {first} and {second} swapped at the head of chain {args.chain}")

    elif args.mode == "swap-thread":
        # sector 1 -> 2 -> 3 -> 7 becomes sector 1 -> 3 -> 2 -> 7
        edits = {}
        nets = {}
        for sector in (2, 3, 7):
            for pin in ("scan_in", "scan_out"):
                nets[sector, pin] = concatenation_bit(netlist, f"u_sector{sector}", pin, args.chain)
        def rewired(sector, new_net):
            bits, index = nets[sector, "scan_in"]
            bits = list(bits)
            bits[index] = new_net
            edits[f"u_sector{sector}"] = {"scan_in": "{" + ",\n    ".join(bits) + "}"}
        from_sector1 = nets[2, "scan_in"][0][nets[2, "scan_in"][1]]
        out2 = nets[2, "scan_out"][0][nets[2, "scan_out"][1]]
        out3 = nets[3, "scan_out"][0][nets[3, "scan_out"][1]]
        rewired(3, from_sector1)
        rewired(2, out3)
        rewired(7, out2)
        result = netlist.set_pins(edits)
        print(f"gate_break: sectors 2 and 3 swapped in chain {args.chain}")

    elif args.mode == "port-short":
        # As the flow's writer prints them: no wire of their own
        result = re.sub(r"^ wire scan_out_\d_net;\n", "", text, flags=re.M)
        result, count = re.subn(r"\bscan_out_(\d)_net\b", r"scan_out[\1]", result)
        if count == 0:
            fail("no renamed scan_out net to put back")
        print(f"gate_break: {count} connections named after scan_out ports again")

    else:
        drivers = netlist.drivers()
        aliases = {plain(port): plain(net) for port, net in ASSIGN.findall(text)}
        net = aliases.get(args.port, args.port)
        path = []
        while True:
            if net not in drivers:
                fail(f"net {net} behind {args.port} has no cell driver")
            name = drivers[net]
            path.append(name)
            cell = netlist.cell(name)
            if cell.startswith("SDFH"):
                break
            if not cell.startswith(BUFFERS + ("INV",)) or len(path) > 16:
                fail(f"{args.port} is driven through {cell} {name}, not a buffer or inverter")
            net = plain(netlist.pins(name)["A"])
        result = netlist.set_pins({name: {"D": ""}})
        print(f"gate_break: D of {name} left open, behind {args.port} through {len(path) - 1} buffers")

    if result == text:
        fail("the netlist did not change")
    with open(args.out, "w") as out:
        out.write(result)


if __name__ == "__main__":
    main()
