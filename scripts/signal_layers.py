#!/usr/bin/env python3
"""Signal wiring of a routed DEF stays on Metal1 to Metal5."""

import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_USES = {"POWER", "GROUND"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL cannot read {args.def_file}: {error}")
        return 1

    # Regular nets carry the signal routing. Special signal nets are checked
    # too, since a hand-made connection would land there.
    sections = {}
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            print(f"FAIL no {name} section in {args.def_file}")
            return 1
        sections[name] = match.group(1)

    nets = 0
    wired = 0
    misses = []
    for name, body in sections.items():
        for entry in body.split(";\n"):
            entry = entry.strip()
            if not entry.startswith("- "):
                continue
            net = entry.split()[1]
            use = re.search(r"\+ USE (\w+)", entry)
            if use and use.group(1) in SUPPLY_USES:
                continue
            nets += 1
            layers = re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) (\w+)", entry)
            if layers:
                wired += 1
            for layer in set(layers):
                if layer not in ALLOWED:
                    misses.append((net, layer))

    if wired == 0:
        print(f"FAIL no routed signal net in {args.def_file}")
        return 1
    print(f"signal nets {nets}, routed {wired}")
    if misses:
        for net, layer in misses[:20]:
            print(f"signal net {net} is wired on {layer}")
        print(f"FAIL {len(misses)} signal nets are wired above Metal5")
        return 1
    print("PASS signal wiring on Metal1 to Metal5 only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
