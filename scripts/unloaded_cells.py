#!/usr/bin/env python3
"""No standard cell of a routed DEF has outputs that drive nothing."""

import argparse
import re
import sys

# Cells whose only job is the diode on their input
DIODES = re.compile(r"^sg13g2_antenna")

# Spare cells wait, unconnected at their outputs, for a metal-only change.
# Their own check (spare_check.tcl) holds their ties and outputs.
SPARES = re.compile(r"^spare_")


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            if not re.search(r"^\s*CLASS CORE", body, re.M):
                continue
            pins = [pin.group(1) for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M)
                    if re.search(r"DIRECTION OUTPUT", pin.group(2)) and not re.search(r"USE (POWER|GROUND)", pin.group(2))]
            outputs[name] = pins
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+", help="standard-cell LEF")
    args = parser.parse_args()

    outputs = output_pins(args.lef_files)
    if not outputs:
        print("FAIL no CORE macro in the LEF files given")
        return 1
    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        print(f"FAIL no COMPONENTS or NETS in {args.def_file}")
        return 1
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))

    # Loads of each driven output pin
    loads = {}
    for entry in nets.group(1).split(";\n"):
        head = entry.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for instance, pin in pins:
            if pin in outputs.get(masters.get(instance, ""), []):
                others = [other for other in pins if other != (instance, pin)
                          and not (other[0] != "PIN" and DIODES.match(masters.get(other[0], "")))]
                loads[(instance, pin)] = loads.get((instance, pin), 0) + len(others)

    checked = 0
    spares = 0
    unloaded = []
    for instance, master in masters.items():
        pins = outputs.get(master)
        if not pins:
            continue
        if SPARES.match(instance):
            spares += 1
            continue
        checked += 1
        if all(loads.get((instance, pin), 0) == 0 for pin in pins):
            unloaded.append((instance, master))
    print(f"standard cells with outputs {checked}, driving nothing {len(unloaded)}, spare cells left out {spares}")
    for instance, master in unloaded[:20]:
        print(f"{instance} ({master}) drives nothing")
    if checked == 0:
        print("FAIL no standard cell with an output found")
        return 1
    if unloaded:
        print(f"FAIL {len(unloaded)} standard cells drive nothing")
        return 1
    print("PASS every standard cell drives a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
