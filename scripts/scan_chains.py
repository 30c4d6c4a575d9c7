#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, followed pin by pin from cmd_data[i] to rd_data[i]."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 4

# Cells that carry a bit on within the same shift: (input, output, inverts)
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate\w+"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
    (re.compile(r"sg13g2_dllrq_\d+"), "D", "Q", False),
]
# Cells a clock passes on its way from the pad: (input, output, inverts)
CLOCK_CELLS = [
    (re.compile(r"sg13g2_buf_\d+"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
    (re.compile(r"sg13g2_slgcp_\d+"), "CLK", "GCLK", False),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LATCH = re.compile(r"sg13g2_dll\w+")
SCAN_OUT = re.compile(r"u_scan_(high|low)_mux_(\d+)$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^(){{}}]*?)\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.split()[0] for pin, net in CONNECTION.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path} holds no cell instances")
    return cells, loads, drivers


def next_stages(net, cells, loads):
    """Scan pins reached from a net through buffers, delay cells, inverters and lockup latches."""
    found = []
    stack = [(net, False, 0)]
    seen = set()
    while stack:
        current, inverted, latches = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if (SCAN_FLOP.fullmatch(master) and pin == "SCD") or (SCAN_OUT.search(name) and pin == "A1"):
                found.append((name, pin, inverted, latches))
                continue
            for pattern, source, target, inverts in PASS_CELLS:
                if pattern.fullmatch(master) and pin == source and target in pins:
                    stack.append((pins[target], inverted ^ inverts, latches + bool(LATCH.fullmatch(master))))
    return found


def falling_edge(flop, cells, drivers):
    """True where the flop's clock passes an odd number of inverters from its root."""
    net = cells[flop][1].get("CLK")
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return inverted
        name, pin = drivers[net]
        master, pins = cells[name]
        for pattern, source, target, inverts in CLOCK_CELLS:
            if pattern.fullmatch(master) and pin == target:
                inverted ^= inverts
                net = pins.get(source)
                break
        else:
            return inverted
    fail(f"the clock of {flop} is more than 64 cells deep")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--args", help="write the chain lengths as simulator plusargs to this file")
    options = parser.parse_args()

    cells, loads, drivers = read_netlist(options.netlist)
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.fullmatch(master)}
    print(f"netlist {options.netlist}: {len(cells)} cells, {len(flops)} scan flip-flops")

    # Core side of each input pad
    pad_of_port = {}
    for master, pins in cells.values():
        if master.startswith("sg13g2_IOPadIn") and "p2c" in pins and "pad" in pins:
            pad_of_port[pins["pad"]] = pins["p2c"]

    lengths = []
    on_chain = set()
    errors = []
    for chain in range(CHAINS):
        port = f"cmd_data[{chain}]"
        if port not in pad_of_port:
            fail(f"no input pad drives the core from {port}")
        net = pad_of_port[port]
        members = []
        latches = 0
        while True:
            stages = next_stages(net, cells, loads)
            where = f"chain {chain}, after {len(members)} flip-flops"
            if any(stage[2] for stage in stages):
                errors.append(f"{where}: the scan data is inverted")
            ends = [stage for stage in stages if stage[1] == "A1"]
            following = [stage for stage in stages if stage[1] == "SCD"]
            if len(following) + bool(ends) > 1:
                errors.append(f"{where}: the chain forks into {', '.join(stage[0] for stage in stages)}")
                break
            if ends:
                names = sorted(stage[0] for stage in ends)
                if len(ends) != 2 or any(int(SCAN_OUT.search(name).group(2)) != chain for name in names):
                    errors.append(f"{where}: the chain ends at {', '.join(names)}")
                latches += ends[0][3]
                break
            if not following:
                errors.append(f"{where}: the chain is cut at {members[-1] if members else port}")
                break
            name = following[0][0]
            latches += following[0][3]
            if name in on_chain:
                errors.append(f"{where}: {name} is reached a second time")
                break
            on_chain.add(name)
            members.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                errors.append(f"{where}: {name} drives no Q net")
                break
        lengths.append(len(members))

        # A falling-edge stage right behind a rising-edge one takes its bit in
        # the same clock period, so the chain shifts one bit fewer for each.
        edges = [falling_edge(name, cells, drivers) for name in members]
        falling = sum(edges)
        merged = sum(1 for before, after in zip(edges, edges[1:]) if after and not before)
        print(f"chain {chain}: {len(members)} flip-flops, {latches} lockup latches, {falling} on the falling edge,"
              f" from {members[0] if members else '-'} to {members[-1] if members else '-'}")
        if merged:
            print(f"note: chain {chain} has {merged} falling-edge flip-flops right behind rising-edge ones,"
                  f" and shifts {len(members) - merged} bits a pass")

    missing = sorted(flops - on_chain)
    print(f"scan flip-flops on no chain: {len(missing)}")
    errors.extend(f"{name} is on no chain" for name in missing[:10])

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        sys.exit(1)
    if options.args:
        with open(options.args, "w") as handle:
            handle.write("".join(f"+scan_chain_{chain}={length}\n" for chain, length in enumerate(lengths)))
    print("PASS scan chains")


if __name__ == "__main__":
    main()
