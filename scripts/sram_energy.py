#!/usr/bin/env python3
"""Own count of SRAM access energy: each macro's access cycles in the simulator's
run of the workload, times the typical Liberty energy of each access kind."""

import argparse
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (evaluate, expand_pins, fail, function_tree, parse_liberty,  # noqa: E402
                             read_activity, read_figures, read_instances, read_text, tree_pins)

CONTROLS = ("MEN", "WEN", "REN")
TRACE = re.compile(r"^sram_access\s+(\S+)\s+(\w+)\s+((?:\d+\s+){8})unknown\s+(\d+)\s+repeats\s+(\d+)\s+end_ns\s+(\S+)")


def read_trace(path):
    ports = {}
    ends = set()
    for line in read_text(path, "trace").splitlines():
        match = TRACE.match(line)
        if not match:
            continue
        scope, port, counts, unknown, repeats, end = match.groups()
        instance = re.sub(r"\.access_\w+$", "", scope.split(".dut.", 1)[-1])
        ports[(instance, port)] = dict(kinds=[int(value) for value in counts.split()], unknown=int(unknown),
                                       repeats=int(repeats))
        ends.add(float(end))
    if not ports:
        fail(f"{path} holds no sram_access line")
    if len(ends) != 1:
        fail(f"{path}: the ports end at different times {sorted(ends)}")
    return ports, ends.pop()


class Macro:
    """Energy groups of a macro's Liberty view, with when conditions."""

    def __init__(self, path):
        library = parse_liberty(path)
        cells = library.find("cell")
        if len(cells) != 1:
            fail(f"{path} holds {len(cells)} cells, not one macro")
        self.cell = cells[0]
        self.name = self.cell.args[0]
        self.voltage = float(library.attrs.get("nom_voltage", "nan"))
        load = library.attrs.get("capacitive_load_unit")
        voltage_unit = library.attrs.get("voltage_unit", "")
        scales = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
        volts = re.fullmatch(r"(\d*\.?\d+)\s*(m?)V", voltage_unit)
        if not load or load[1].lower() not in scales or not volts:
            fail(f"{path}: no capacitive_load_unit and voltage_unit to give the energy unit")
        volt = float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)
        self.joule = float(load[0]) * scales[load[1].lower()] * volt * volt
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                for name in expand_pins(group.args):
                    self.pins[name] = group
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    for name in expand_pins(pin.args):
                        self.pins[name] = pin

    def energy_groups(self, pin):
        """(condition tree or None, energy in J per rise and fall) of a pin's internal power."""
        group = self.pins.get(pin)
        if group is None:
            return []
        found = []
        for power in group.find("internal_power"):
            if "related_pin" in power.attrs:
                continue
            when = power.attrs.get("when")
            try:
                tree = function_tree(when) if when else None
            except (ValueError, IndexError):
                fail(f"{self.name} pin {pin}: cannot read the condition {when!r}")
            energy = []
            for kind in ("rise_power", "fall_power"):
                tables = power.find(kind)
                values = tables[0].attrs.get("values") if tables else None
                if not values or len(values) != 1 or "," in values[0]:
                    fail(f"{self.name} pin {pin}: {kind} is not one scalar energy")
                energy.append(float(values[0]) * self.joule)
            found.append((tree, energy[0], energy[1]))
        return found

    def access_energy(self, port, kind):
        """Energy of one clock cycle of a port with {MEN, WEN, REN} = kind."""
        values = dict(zip((f"{port}_{control}" for control in CONTROLS), kind))
        groups = self.energy_groups(f"{port}_CLK")
        if not groups:
            fail(f"{self.name}: no internal_power group on {port}_CLK")
        matching = []
        for tree, rise, fall in groups:
            if tree is None:
                matching.append(rise + fall)
                continue
            if not tree_pins(tree) <= set(values):
                fail(f"{self.name} {port}_CLK: a condition names pins other than {sorted(values)}")
            if evaluate(tree, values):
                matching.append(rise + fall)
        if len(matching) != 1:
            fail(f"{self.name} {port}_CLK: {len(matching)} energy groups for MEN, WEN, REN = {kind}")
        return matching[0]


def independent(tree, duties):
    """Probability of a condition with every pin high for its own duty, alone."""
    names = sorted(tree_pins(tree))
    total = 0.0
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(tree, values):
            weight = 1.0
            for name, bit in values.items():
                weight *= duties[name] if bit else 1.0 - duties[name]
            total += weight
    return total


def timer_view(macro, instance, activity, ports):
    """Internal power as sign-off's timer weighs it: each when group by the
    product of its pins' duties, taken as independent."""
    clock_part = 0.0
    pin_part = 0.0
    for port in ports:
        def duty(name):
            key = f"{instance}.{name}"
            if key not in activity:
                fail(f"no activity for {key}")
            return activity[key][1]

        edges = activity.get(f"{instance}.{port}_CLK", (0.0, 0.0))[0] / 2.0
        for tree, rise, fall in macro.energy_groups(f"{port}_CLK"):
            probability = 1.0 if tree is None else independent(tree, {name: duty(name) for name in tree_pins(tree)})
            clock_part += probability * (rise + fall) * edges
        for pin in macro.pins:
            if not pin.startswith(f"{port}_") or pin.startswith(f"{port}_BIST") or pin == f"{port}_CLK":
                continue
            toggles = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
            if not toggles:
                continue
            for tree, rise, fall in macro.energy_groups(pin):
                probability = 1.0 if tree is None else independent(tree, {name: duty(name) for name in tree_pins(tree)})
                pin_part += probability * (rise + fall) * toggles / 2.0
    return clock_part, pin_part


def supply_note(path, power_mw):
    """Supply pad currents and the current density rows of the integration note,
    which must be written from the same run."""
    text = read_text(path, "integration note")
    part = re.search(r"^\.\. supplies begin$(.*?)^\.\. supplies end$", text, re.S | re.M)
    if not part:
        fail(f"{path} has no supplies part")
    total = re.search(r"The chip takes ([\d.]+) mW", part.group(1))
    if not total or abs(float(total.group(1)) - power_mw) > 0.006:
        fail(f"{path}: the supplies part is not of this run "
             f"({total.group(1) if total else 'no'} mW against {power_mw:.2f} mW)")
    pads = []
    for pin, edge, supply, current in re.findall(
            r"^   \* - (\d+)\n     - (\w+)\n     - ``(VDD|VSS)``\n     - ([\d.]+)\n", part.group(1), re.M):
        pads.append((int(pin), edge, supply, float(current)))
    layers = []
    for layer, vdd, vss in re.findall(r"^   \* - (\w+)\n     - ([\d.]+% \([^)]*\))\n     - ([\d.]+% \([^)]*\))\n",
                                      part.group(1), re.M):
        for net, cell in (("VDD", vdd), ("VSS", vss)):
            share, current = re.match(r"([\d.]+)% \(([\d.]+) mA", cell).groups()
            layers.append((layer, net, float(share), float(current)))
    if not pads or not layers:
        fail(f"{path}: the supplies part gives no supply pad currents or no current density rows")
    return pads, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="the simulator's log with the monitor's sram_access lines")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of each macro")
    parser.add_argument("--power-run", required=True, help="sign-off's folder of the run")
    parser.add_argument("--run-name", default="", help="name of the sign-off run, for the tables")
    parser.add_argument("--count-name", default="", help="name of this count's run, for the tables")
    parser.add_argument("--note", help="integration note with the supply currents, for the IR and pad bound")
    parser.add_argument("--json", help="figures for the power breakdown's estimates")
    parser.add_argument("--output", help="tables as reStructuredText")
    options = parser.parse_args()

    ports, end_ns = read_trace(options.trace)
    macros = {}
    for path in options.liberty:
        macro = Macro(path)
        macros[macro.name] = macro
    rows = read_instances(os.path.join(options.power_run, "power", "instances.tsv"))
    figures = read_figures(os.path.join(options.power_run, "report.json"))
    activity = read_activity(os.path.join(options.power_run, "activity", "activity.tcl"))

    instances = sorted(instance for instance, row in rows.items() if row[0] in macros)
    unknown_cells = sorted({row[0] for row in rows.values() if row[0].startswith("RM_") and row[0] not in macros})
    if unknown_cells:
        fail(f"no Liberty given for the macros {unknown_cells}")
    if not instances:
        fail("sign-off's instance power holds none of the macros given")
    traced = {instance for instance, _ in ports}
    missing = [instance for instance in instances if instance not in traced]
    if missing:
        fail(f"macros with no trace: {missing}")
    extra = sorted(traced - set(instances))
    if extra:
        fail(f"traced macros that sign-off's instance power does not hold: {extra}")

    seconds = end_ns * 1e-9
    results = []
    for instance in instances:
        macro = macros[rows[instance][0]]
        port_names = sorted(port for name, port in ports if name == instance)
        accesses = 0
        energy = 0.0
        reads = writes = repeats = cycles = 0
        for port in port_names:
            trace = ports[(instance, port)]
            cycles = max(cycles, sum(trace["kinds"]) + trace["unknown"])
            for index, count in enumerate(trace["kinds"]):
                kind = ((index >> 2) & 1, (index >> 1) & 1, index & 1)
                if count:
                    energy += count * macro.access_energy(port, kind)
                if kind[0]:
                    accesses += count
                    reads += count if kind == (1, 0, 1) else 0
                    writes += count if kind[1] else 0
            repeats += trace["repeats"]
        # The trace and sign-off's activity must agree on every port's MEN duty,
        # or the trace is not of the run's workload and design.
        for port in port_names:
            trace = ports[(instance, port)]
            traced_duty = sum(trace["kinds"][4:]) / max(1, sum(trace["kinds"]) + trace["unknown"])
            key = f"{instance}.{port}_MEN"
            if key not in activity:
                fail(f"no activity for {key} in the sign-off run")
            if abs(traced_duty - activity[key][1]) > max(0.001, 0.02 * activity[key][1]):
                fail(f"{key}: MEN high in {traced_duty:.4f} of the traced cycles, "
                     f"and in {activity[key][1]:.4f} of sign-off's run")
        clock_part, pin_part = timer_view(macro, instance, activity, port_names)
        row = rows[instance]
        read_energy = macro.access_energy(port_names[0], (1, 0, 1))
        duty = activity.get(f"{instance}.{port_names[0]}_MEN", (0.0, 0.0))[1]
        results.append(dict(
            instance=instance, cell=macro.name, ports=port_names, cycles=cycles, reads=reads, writes=writes,
            repeats=repeats, accesses=accesses, own_mw=energy / seconds * 1e3,
            read_energy_pj=read_energy * 1e12, men_duty=duty,
            signoff_mw=row[4] * 1e3, signoff_internal_mw=row[1] * 1e3,
            timer_clock_mw=clock_part * 1e3, timer_pins_mw=pin_part * 1e3,
            own_total_mw=(row[4] - clock_part) * 1e3 + energy / seconds * 1e3))

    if not any(result["accesses"] for result in results):
        fail("the trace holds no cycle with MEN high on any macro")
    own = sum(result["own_mw"] for result in results)
    signoff = sum(result["signoff_mw"] for result in results)
    own_total = sum(result["own_total_mw"] for result in results)
    if abs(figures["macro_power_mw"] - signoff) > 0.005 * figures["macro_power_mw"]:
        fail(f"the macro rows add up to {signoff:.3f} mW, and sign-off's macro figure is "
             f"{figures['macro_power_mw']:.3f} mW")

    summary = dict(run=options.run_name, count=options.count_name, end_ns=end_ns,
                   workload_ns=figures["workload_ns"], macros=results, own_mw=own, signoff_mw=signoff,
                   own_total_mw=own_total, extra_mw=own_total - signoff)

    # IR drop and supply currents, bounded with the own count
    voltage = next(iter(macros.values())).voltage
    extra_ma = (own_total - signoff) / voltage
    factor = max(result["own_total_mw"] / result["signoff_mw"] for result in results)
    summary.update(voltage=voltage, extra_ma=extra_ma, factor=factor,
                   ir_drop_mv=figures.get("ir_drop_mv"), ir_drop_bound_mv=None, pads=[], layers=[])
    if figures.get("ir_drop_mv") is not None:
        summary["ir_drop_bound_mv"] = figures["ir_drop_mv"] * factor
    if options.note:
        pads, layers = supply_note(options.note, figures["power_mw"])
        summary["pads"] = [dict(pin=pin, edge=edge, supply=supply, current_ma=current,
                                bound_ma=min(current * factor, current + extra_ma))
                           for pin, edge, supply, current in pads]
        summary["layers"] = [dict(layer=layer, net=net, share=share, current_ma=current,
                                  bound_share=share * min(factor, (current + extra_ma) / current))
                             for layer, net, share, current in layers]

    print_tables(summary, options.output)
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(summary, handle, indent=1)
    return 0


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def print_tables(summary, output):
    run = summary["run"] or "sign-off"
    count = summary["count"] or "own count"
    rows = []
    for result in summary["macros"]:
        rows.append([f"``{result['instance'].split('.')[1]}``", f"{result['reads']:,}", f"{result['writes']:,}",
                     f"{result['repeats']:,}", f"{result['men_duty']:.4f}", f"{result['own_mw']:.3f}",
                     f"{result['timer_clock_mw']:.3f}", f"{result['timer_pins_mw']:.3f}",
                     f"{result['signoff_internal_mw']:.3f}",
                     f"{result['signoff_mw']:.3f}", f"{result['own_total_mw']:.3f}"])
    rows.append(["all", f"{sum(r['reads'] for r in summary['macros']):,}",
                 f"{sum(r['writes'] for r in summary['macros']):,}",
                 f"{sum(r['repeats'] for r in summary['macros']):,}", "",
                 f"{summary['own_mw']:.3f}", f"{sum(r['timer_clock_mw'] for r in summary['macros']):.3f}",
                 f"{sum(r['timer_pins_mw'] for r in summary['macros']):.3f}",
                 f"{sum(r['signoff_internal_mw'] for r in summary['macros']):.3f}",
                 f"{summary['signoff_mw']:.3f}", f"{summary['own_total_mw']:.3f}"])
    text = list_table("", ["macro", f"reads ({count})", f"writes ({count})", "repeated reads",
                           f"port A MEN duty ({run})", f"access energy (mW, {count})",
                           f"clock pin, p\u00b2 x E (mW, {run} duties)", f"other pins (mW, {run} duties)",
                           f"macro internal (mW, {run})",
                           f"macro row (mW, {run})", "macro with own access energy (mW)"], rows)
    text += (f"\nThe count covers {summary['end_ns']:,.1f} ns of the run ({run}'s workload: "
             f"{summary['workload_ns']:,.1f} ns). The own count adds {summary['extra_mw']:.2f} mW, "
             f"{summary['extra_ma']:.2f} mA at {summary['voltage']:g} V, and no macro's current grows by more "
             f"than {summary['factor']:.2f} times.\n")
    if summary["ir_drop_bound_mv"] is not None:
        text += (f"Worst static drop at most {summary['ir_drop_bound_mv']:.2f} mV "
                 f"({100 * summary['ir_drop_bound_mv'] / 1000 / summary['voltage']:.2f}% of the supply), "
                 f"from {summary['ir_drop_mv']:.2f} mV in {run}.\n")
    if summary["pads"]:
        text += "\n" + list_table("", ["pin", "edge", "supply", f"current (mA, {run})", "bound (mA)"],
                                  [[str(pad["pin"]), pad["edge"], f"``{pad['supply']}``", f"{pad['current_ma']:.2f}",
                                    f"{pad['bound_ma']:.2f}"] for pad in summary["pads"]])
        text += "\n" + list_table("", ["layer", "net", f"worst of the limit ({run})", "bound"],
                                  [[layer["layer"], f"``{layer['net']}``", f"{layer['share']:.1f}%",
                                    f"{layer['bound_share']:.1f}%"] for layer in summary["layers"]])
    print(text)
    if output:
        with open(output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
