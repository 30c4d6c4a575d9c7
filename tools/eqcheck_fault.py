#!/usr/bin/env python3
"""Copy of a netlist with one two-input gate swapped in the cone of a register."""

import re
import sys

SWAP = {"sg13g2_nor2_1": "sg13g2_nand2_1", "sg13g2_nand2_1": "sg13g2_nor2_1"}
OUTPUTS = ("Y", "X", "Q")

CELL = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eqcheck_fault.py NETLIST REGISTER OUT")
    netlist, register, out = sys.argv[1:]
    text = open(netlist).read()

    driver = {}
    cells = {}
    for match in CELL.finditer(text):
        kind, name, body = match.group(2), match.group(4), match.group(6)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins, match)
        for pin in OUTPUTS:
            if pin in pins:
                driver[pins[pin]] = name

    wanted = "\\" + register
    flops = [name for name, (kind, pins, _) in cells.items() if pins.get("Q") == wanted]
    if len(flops) != 1:
        sys.exit(f"eqcheck_fault: {len(flops)} flip-flops drive {register}")

    # Breadth first from the D pin, past the enable mux, into the product logic
    frontier = [cells[flops[0]][1]["D"]]
    seen = set()
    for depth in range(12):
        following = []
        for net in frontier:
            name = driver.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            kind, pins, match = cells[name]
            if depth >= 4 and kind in SWAP:
                start, end = match.span(2)
                open(out, "w").write(text[:start] + SWAP[kind] + text[end:])
                print(f"{name}: {kind} -> {SWAP[kind]}, {depth} gates before {register}")
                return
            following += [net for pin, net in pins.items() if pin not in OUTPUTS]
        frontier = following
    sys.exit(f"eqcheck_fault: no two-input gate to swap in the cone of {register}")


if __name__ == "__main__":
    main()
