#!/usr/bin/env python3
"""Bench include for the scan shift simulation, from the layout's chain reports.

    scan_chain_map.py --level sector --sector-report R --sector-netlist N --out F.svh
    scan_chain_map.py --level top --sector-report R --sector-netlist N
                      --top-report R --top-netlist N --out F.svh

Each tap is a signal that must carry chain k's scan_in stream delayed by a
given number of shift edges, inverted once per flop passed.
"""

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["link_clk"] + ["core_clk"] * (CHAINS - 1)
# Chain k enters sector 0 and leaves sector 4
SECTOR_ORDER = [0, 1, 2, 3, 7, 6, 5, 4]
SCAN_FLOP = re.compile(r"^\s*SDFHx\d_ASAP7_75t_(?:L|R|SL)\s+(\S+)\s*\(")


def fail(message):
    sys.exit(f"scan_chain_map: {message}")


def read_report(path, required):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] != "chain":
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, clock, length = int(fields[1]), fields[2], int(fields[3])
            if not 0 <= chain < CHAINS or chain in chains:
                fail(f"{path}:{number}: chain {chain} is out of range or repeated")
            if clock != CHAIN_CLOCKS[chain]:
                fail(f"{path}:{number}: chain {chain} is on {clock}, not {CHAIN_CLOCKS[chain]}")
            if length < 1:
                fail(f"{path}:{number}: chain {chain} is empty")
            chains[chain] = (length, unescape(fields[4]), unescape(fields[5]))
    missing = [chain for chain in required if chain not in chains]
    if missing:
        fail(f"{path} has no line for chains {missing}")
    extra = [chain for chain in chains if chain not in required]
    if extra:
        fail(f"{path} has chains {extra}, which this level must not have")
    return chains


def unescape(name):
    return name.replace("\\", "")


def scan_flops(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                names.add(unescape(match.group(1)))
    if not names:
        fail(f"{path} holds no scan flop")
    return names


def check_flops(chains, netlist_path):
    flops = scan_flops(netlist_path)
    total = sum(length for length, _, _ in chains.values())
    if total != len(flops):
        fail(f"the chains hold {total} flops, {netlist_path} has {len(flops)}")
    for chain, (_, first, last) in sorted(chains.items()):
        for name in (first, last):
            if name not in flops:
                fail(f"end flop {name} of chain {chain} is not a scan flop of {netlist_path}")


def flop_pin(scope, name):
    return f"{scope}\\{name} .QN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["sector", "top"], required=True)
    parser.add_argument("--sector-report", required=True)
    parser.add_argument("--sector-netlist", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sector = read_report(args.sector_report, range(CHAINS))
    check_flops(sector, args.sector_netlist)

    taps = []
    lengths = []
    if args.level == "sector":
        for chain in range(CHAINS):
            length, first, last = sector[chain]
            lengths.append(length)
            taps.append((chain, 1, flop_pin("dut.", first), f"chain {chain} first flop"))
            taps.append((chain, length, flop_pin("dut.", last), f"chain {chain} last flop"))
            taps.append((chain, length, f"dut.scan_out[{chain}]", f"scan_out[{chain}]"))
    else:
        if not args.top_report or not args.top_netlist:
            fail("the top needs --top-report and --top-netlist")
        # The top's own flops join chains 1 to 7 only
        top = read_report(args.top_report, range(1, CHAINS))
        check_flops(top, args.top_netlist)
        for chain in range(CHAINS):
            sector_length, first, last = sector[chain]
            delay = 0
            for sector_number in SECTOR_ORDER:
                scope = f"dut.u_sector{sector_number}."
                where = f"u_sector{sector_number}"
                taps.append((chain, delay, f"{scope}scan_in[{chain}]", f"{where}.scan_in[{chain}]"))
                taps.append((chain, delay + 1, flop_pin(scope, first), f"{where} chain {chain} first flop"))
                delay += sector_length
                taps.append((chain, delay, flop_pin(scope, last), f"{where} chain {chain} last flop"))
                taps.append((chain, delay, f"{scope}scan_out[{chain}]", f"{where}.scan_out[{chain}]"))
            if chain in top:
                top_length, top_first, top_last = top[chain]
                taps.append((chain, delay + 1, flop_pin("dut.", top_first), f"top chain {chain} first flop"))
                delay += top_length
                taps.append((chain, delay, flop_pin("dut.", top_last), f"top chain {chain} last flop"))
            taps.append((chain, delay, f"dut.scan_out[{chain}]", f"scan_out[{chain}]"))
            lengths.append(delay)

    with open(args.out, "w") as out:
        sources = [args.sector_report] + ([args.top_report] if args.level == "top" else [])
        out.write(f"// Generated by scripts/scan_chain_map.py from {' and '.join(sources)}\n")
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int TAP_COUNT = {len(taps)};\n")
        out.write(f"localparam int TAP_CHAIN [TAP_COUNT] = '{{{', '.join(str(t[0]) for t in taps)}}};\n")
        out.write(f"localparam int TAP_DELAY [TAP_COUNT] = '{{{', '.join(str(t[1]) for t in taps)}}};\n")
        out.write("localparam string TAP_NAME [TAP_COUNT] = '{\n")
        out.write(",\n".join(f'  "{t[3]}"' for t in taps))
        out.write("\n};\n")
        out.write("wire [TAP_COUNT-1:0] tap;\n")
        for index, tap in enumerate(taps):
            out.write(f"assign tap[{index}] = {tap[2]};\n")
    print(f"scan_chain_map: {args.level}, chain lengths {lengths}, {len(taps)} taps")


if __name__ == "__main__":
    main()
