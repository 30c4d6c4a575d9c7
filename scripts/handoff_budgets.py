#!/usr/bin/env python3
"""Board budgets of the interface document as an SDC for the hand-off timing views, checked against the functional constraints."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


def list_tables(text):
    """Rows of every list-table, each a list of its cells' text."""
    tables = []
    for block in re.findall(r"^\.\. list-table::.*?(?=^\S|\Z)", text, re.M | re.S):
        rows = []
        for row in re.split(r"^\s*\* - ", block, flags=re.M)[1:]:
            cells = re.split(r"^[ \t]*-(?:[ \t]|$)", row, flags=re.M)
            rows.append([" ".join(cell.split()) for cell in cells])
        tables.append(rows)
    return tables


def one(pattern, text, what):
    found = re.findall(pattern, text)
    if len(found) != 1:
        fail(f"the interface document gives {len(found)} figures for {what}, one expected")
    return found[0]


def interface_budgets(path):
    text = read(path, "interface document")
    flat = " ".join(text.split())

    # Ports table: port, dir, width, clock, function
    ports = None
    for rows in list_tables(text):
        if rows and rows[0][:4] == ["port", "dir", "width", "clock"]:
            ports = {row[0].strip("`"): row for row in rows[1:]}
    if not ports:
        fail("the interface document has no ports table")

    periods = {}
    for clock in ("core_clk", "adc_clk", "host_clk"):
        if clock not in ports:
            fail(f"the ports table has no {clock}")
        function = ports[clock][4]
        frequency = re.search(r"([\d.]+) MHz", function)
        period = re.search(r"\(([\d.]+) ns\)", function)
        if not frequency:
            fail(f"the ports table gives no frequency for {clock}")
        periods[clock] = float(period.group(1)) if period else 1000.0 / float(frequency.group(1))
        if abs(periods[clock] - 1000.0 / float(frequency.group(1))) > 0.001:
            fail(f"{clock}: {period.group(1)} ns is not {frequency.group(1)} MHz")

    def group(direction, clock):
        return sorted(name for name, row in ports.items() if row[1] == direction and row[3] == clock
                      and "forwarded" not in row[4])

    budgets = {
        "periods": periods,
        "adc": group("in", "adc_clk"),
        "command": group("in", "host_clk"),
        "status": group("out", "host_clk"),
        "readout": group("out", "rd_clk, both edges"),
        "forwarded": sorted(name for name, row in ports.items() if row[1] == "out" and "forwarded" in row[4]),
        "buses": sorted(name for name, row in ports.items() if row[2].isdigit() and int(row[2]) > 1),
    }
    if budgets["forwarded"] != ["rd_clk"]:
        fail(f"the forwarded clock is {budgets['forwarded']}, rd_clk expected")
    for name in ("adc", "command", "status", "readout"):
        if not budgets[name]:
            fail(f"the ports table gives no {name} ports")

    budgets["adc_delay"] = tuple(float(value) for value in one(
        r"sampled on the rising edge of ``adc_clk`` \(([\d.]+) ns maximum and ([\d.]+) ns minimum input delay", flat,
        "the ADC inputs"))
    budgets["command_delay"] = tuple(float(value) for value in one(
        r"sampled on the rising edge of ``host_clk`` \(([\d.]+) ns maximum, ([\d.]+) ns minimum input delay", flat,
        "the command inputs"))
    valid = float(one(r"``host_ready`` and ``host_error`` leave registers on ``host_clk`` and are valid ([\d.]+) ns"
                      r" after its rising edge", flat, "the status outputs"))
    budgets["status_delay"] = (periods["host_clk"] - valid, 0.0)
    window = float(one(r"each of its edges is within ([\d.]+) ns of the data change at the pins", flat,
                       "the readout window"))
    budgets["readout_delay"] = (-window, window)
    budgets["load"] = float(one(r"Every output drives ([\d.]+) pF on the board", flat, "the board load"))
    return budgets


def constraint_budgets(path):
    """The same figures as the functional constraints set them, with the lines kept as they stand."""
    text = read(path, "functional constraints")
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    variables = {}
    for line in lines:
        match = re.match(r"set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", line)
        if match:
            variables[match.group(1)] = sorted(re.sub(r"\[\*\]", "", port) for port in match.group(2).split())
    found = {"periods": {}, "delays": {}, "loads": set(), "uncertainty": [], "driver": [], "derates": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            found["periods"][name] = float(words[words.index("-period") + 1])
        elif words[0] in ("set_input_delay", "set_output_delay") and "-clock" in words:
            target = words[-1]
            ports = variables.get(target[1:]) if target.startswith("$") else None
            if ports is None:
                continue
            clock = words[words.index("-clock") + 1]
            side = "max" if "-max" in words else "min"
            value = float(words[words.index(f"-{side}") + 1])
            edge = "fall" if "-clock_fall" in words else "rise"
            found["delays"][(tuple(ports), clock, side, edge)] = value
        elif words[0] == "set_load":
            found["loads"].add(float(words[1]))
        elif words[0] == "set_clock_uncertainty":
            found["uncertainty"].append(line)
        elif words[0] == "set_driving_cell":
            found["driver"].append(line)
        elif words[0] == "set_timing_derate":
            found["derates"].append(line)
    return found


def names(ports):
    return tuple(sorted(re.sub(r"\[\d+\]$", "", port) for port in ports))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("interface", help="the interface document")
    parser.add_argument("--constraints", required=True, help="functional constraints")
    parser.add_argument("--output", required=True, help="SDC to write")
    args = parser.parse_args()

    budgets = interface_budgets(args.interface)
    sdc = constraint_budgets(args.constraints)

    # The interface's figures must be the constraints' own.
    differences = []
    for clock, period in budgets["periods"].items():
        if abs(sdc["periods"].get(clock, -1) - period) > 0.0005:
            differences.append(f"{clock} period {period:g} ns, constraints {sdc['periods'].get(clock)}")
    expected = {}
    for group, clock, edges in (("adc", "adc_clk", ["rise"]), ("command", "host_clk", ["rise"]),
                                ("status", "host_clk", ["rise"]), ("readout", "rd_clk", ["rise", "fall"])):
        high, low = budgets[f"{group}_delay"]
        for edge in edges:
            expected[(names(budgets[group]), clock, "max", edge)] = high
            expected[(names(budgets[group]), clock, "min", edge)] = low
    for key, value in expected.items():
        given = {found: number for found, number in sdc["delays"].items()
                 if names(found[0]) == key[0] and found[1:] == key[1:]}
        if len(given) != 1 or abs(list(given.values())[0] - value) > 1e-9:
            differences.append(f"{' '.join(key[0])} {key[2]} delay against {key[1]} {key[3]}: interface {value:g},"
                               f" constraints {list(given.values()) or 'none'}")
    if sdc["loads"] != {budgets["load"]}:
        differences.append(f"board load {budgets['load']:g} pF, constraints {sorted(sdc['loads'])}")
    if not sdc["uncertainty"] or not sdc["driver"]:
        differences.append("the constraints set no clock uncertainty or no board driver")
    net_derates = [re.sub(r"\s-net_delay\b", "", line) for line in sdc["derates"] if "-net_delay" in line]
    if len(net_derates) != 2:
        differences.append(f"the constraints give {len(net_derates)} design-wide net derates, two expected")
    for difference in differences:
        print(f"  {difference}")
    if differences:
        fail(f"{len(differences)} differences between the interface document and {args.constraints}")

    periods = budgets["periods"]
    lines = [
        f"# Board budgets of tarawa_abc, written by scripts/handoff_budgets.py from {args.interface}",
        f"# and {args.constraints}. Edit those, not this file.",
        "",
        "# Clocks",
    ]
    lines += [f"create_clock -name {clock} -period {periods[clock]:g} [get_ports {clock}]" for clock in periods]
    lines += [
        "create_generated_clock -name rd_clk -source [get_ports host_clk] -divide_by 1 [get_ports rd_clk]",
        "set_propagated_clock [all_clocks]",
    ]
    lines += sdc["uncertainty"]
    lines += [
        "",
        "# Board driver and load",
    ]
    lines += sdc["driver"]
    lines += [f"set_load {budgets['load']:g} [all_outputs]"]
    lines += [
        "",
        "# Board wires and driver vary as the chip's do. The views carry the",
        "# chip's own derates, and a cell derate here would count them twice.",
    ]
    lines += [f"set_timing_derate {' '.join(line.split()[1:-1])} -net_delay {line.split()[-1]}" for line in net_derates]

    def ports(group):
        return "{" + " ".join(f"{name}[*]" if name in budgets["buses"] else name for name in budgets[group]) + "}"

    for title, group, clock in (("ADC interface", "adc", "adc_clk"), ("Host command interface", "command", "host_clk")):
        high, low = budgets[f"{group}_delay"]
        lines += ["", f"# {title}",
                  f"set_input_delay -clock {clock} -max {high:g} [get_ports {ports(group)}]",
                  f"set_input_delay -clock {clock} -min {low:g} [get_ports {ports(group)}]"]
    high, low = budgets["status_delay"]
    lines += ["", "# Host status outputs",
              f"set_output_delay -clock host_clk -max {high:g} [get_ports {ports('status')}]",
              f"set_output_delay -clock host_clk -min {low:g} [get_ports {ports('status')}]"]
    high, low = budgets["readout_delay"]
    lines += ["", "# Readout, each change against the rd_clk edge of the same host_clk edge",
              f"set_output_delay -clock rd_clk -max {high:g} [get_ports {ports('readout')}]",
              f"set_output_delay -clock rd_clk -min {low:g} [get_ports {ports('readout')}]",
              f"set_output_delay -clock rd_clk -clock_fall -max {high:g} -add_delay [get_ports {ports('readout')}]",
              f"set_output_delay -clock rd_clk -clock_fall -min {low:g} -add_delay [get_ports {ports('readout')}]"]
    for edge in ("rise", "fall"):
        lines += [f"set_multicycle_path 0 -setup -{edge}_from [get_ports host_clk] -{edge}_to [get_clocks rd_clk]",
                  f"set_multicycle_path -1 -hold -{edge}_from [get_ports host_clk] -{edge}_to [get_clocks rd_clk]"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"budgets: ADC {budgets['adc_delay'][0]:g}/{budgets['adc_delay'][1]:g} ns,"
          f" command {budgets['command_delay'][0]:g}/{budgets['command_delay'][1]:g} ns,"
          f" status {budgets['status_delay'][0]:g}/{budgets['status_delay'][1]:g} ns,"
          f" readout within {budgets['readout_delay'][1]:g} ns of rd_clk, load {budgets['load']:g} pF")
    print("PASS board budgets as in the functional constraints")


if __name__ == "__main__":
    main()
