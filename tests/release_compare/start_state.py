#!/usr/bin/env python3
"""Write the testbench task that gives the new release the previous release's random start state."""

import argparse
import collections
import pathlib
import re
import sys

ELEMENT = re.compile(r"^(\w+)\[(\d+)\]$")
NONBLOCKING = re.compile(r"\b(\w+)\s*(?:\[[^\]]*\]\s*)*<=(?!=)")

# Bin macros: a lane's two-port halves of 1024 x 32 in the previous release,
# one single-port 1024 x 64 in the new one
TWO_PORT_BINS = re.compile(r"^(u_core\.bins_[ab][01])_([01])\.u_macro\.i_SRAM_2P_behavioral_bm_bist\.mem_arr$")
SINGLE_PORT_BINS = re.compile(r"^(u_core\.bins_[ab][01])\.u_macro\.i_SRAM_1P_behavioral_bm_bist\.memory$")
BIN_WORDS = 1024


def read_variables(vcd, roots):
    """Variables below each root, by path relative to it: (kind, width)."""
    found = {root: {} for root in roots}
    scope = []
    with open(vcd) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                kind, width, name = words[1], int(words[2]), words[4]
                path = ".".join(scope)
                for root in roots:
                    if path == root or path.startswith(root + "."):
                        relative = path[len(root) + 1:]
                        full = f"{relative}.{name}" if relative else name
                        found[root][full] = (kind, width)
    return found


# A register is a variable that some source assigns with a nonblocking
# assignment. Variables of combinational blocks are left to their own logic,
# since a copied value would stand until their inputs change.
def register_names(sources):
    names = set()
    for source in sources:
        text = pathlib.Path(source).read_text(errors="replace")
        text = re.sub(r"//[^\n]*", "", text)
        names.update(NONBLOCKING.findall(text))
    return names


def memories_of(table):
    """Memories as {path: (width, sorted word indexes)}."""
    words = collections.defaultdict(list)
    widths = {}
    for path, width in table.items():
        scope, _, name = path.rpartition(".")
        element = ELEMENT.match(name)
        if element:
            memory = f"{scope}.{element.group(1)}"
            words[memory].append(int(element.group(2)))
            widths[memory] = width
    return {memory: (widths[memory], sorted(indexes)) for memory, indexes in words.items()}


# Word j of a lane's single-port macro holds lane bins 2j (bits 31:0) and
# 2j + 1 (bits 63:32). In the previous release lane bin k sits in half k[10]
# at word k[9:0], so words 0 to 511 come from half 0 and the rest from half 1.
def bin_lines(source_memories, target_memories):
    lines = []
    mapped_sources = []
    mapped_targets = []
    halves = {}
    for memory, (width, indexes) in source_memories.items():
        match = TWO_PORT_BINS.match(memory)
        if match and width == 32 and indexes == list(range(BIN_WORDS)):
            halves[(match.group(1), int(match.group(2)))] = memory
    for memory, (width, indexes) in sorted(target_memories.items()):
        match = SINGLE_PORT_BINS.match(memory)
        if not match or width != 64 or indexes != list(range(BIN_WORDS)):
            continue
        lane = match.group(1)
        if (lane, 0) not in halves or (lane, 1) not in halves:
            sys.exit(f"start_state: no two-port halves for {memory}")
        for half in (0, 1):
            source = halves[(lane, half)]
            first = half * BIN_WORDS // 2
            base = half * BIN_WORDS
            lines.append(f"  for (int j = {first}; j < {first + BIN_WORDS // 2}; j++)")
            lines.append(f"    current.{memory}[j] = {{previous.{source}[2 * j + 1 - {base}], "
                         f"previous.{source}[2 * j - {base}]}};")
            mapped_sources.append(source)
        mapped_targets.append(memory)
    return lines, mapped_sources, mapped_targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--files", required=True, help="file list of the simulation")
    parser.add_argument("--from-root", required=True, help="instance path of the previous release")
    parser.add_argument("--to-root", required=True, help="instance path of the new release")
    parser.add_argument("--out", required=True, help="task to include")
    parser.add_argument("--report", required=True, help="registers that only one side holds")
    args = parser.parse_args()

    sources = [line.strip() for line in open(args.files) if line.strip() and not line.startswith("+")]
    registers = register_names(sources)
    variables = read_variables(args.vcd, [args.from_root, args.to_root])
    source, target = variables[args.from_root], variables[args.to_root]
    if not source or not target:
        sys.exit("start_state: a design is missing from the VCD header")

    def kept(table):
        result = {}
        for path, (kind, width) in table.items():
            name = path.rsplit(".", 1)[-1]
            element = ELEMENT.match(name)
            base = element.group(1) if element else name
            if kind == "reg" and base in registers:
                result[path] = width
        return result

    source_regs, target_regs = kept(source), kept(target)

    # Memories go word by word in a loop, the rest one line each
    memories = collections.defaultdict(list)
    singles = []
    differ = []
    for path, width in sorted(source_regs.items()):
        if path not in target_regs:
            continue
        if target_regs[path] != width:
            differ.append(path)
            continue
        scope, _, name = path.rpartition(".")
        element = ELEMENT.match(name)
        if element:
            memories[(scope, element.group(1))].append(int(element.group(2)))
        else:
            singles.append(path)

    lines = ["// Generated by tests/release_compare/start_state.py from the designs' VCD header",
             "task automatic copy_start_state();"]
    for path in singles:
        lines.append(f"  current.{path} = previous.{path};")
    words = 0
    for (scope, name), indexes in sorted(memories.items()):
        indexes.sort()
        if indexes != list(range(indexes[0], indexes[-1] + 1)):
            sys.exit(f"start_state: memory {scope}.{name} has gaps")
        words += len(indexes)
        lines.append(f"  for (int i = {indexes[0]}; i <= {indexes[-1]}; i++)")
        lines.append(f"    current.{scope}.{name}[i] = previous.{scope}.{name}[i];")

    only_source = sorted(path for path in source_regs if path not in target_regs)
    only_target = sorted(path for path in target_regs if path not in source_regs)
    source_memories = memories_of({path: source_regs[path] for path in only_source})
    target_memories = memories_of({path: target_regs[path] for path in only_target})
    mapped, mapped_sources, mapped_targets = bin_lines(source_memories, target_memories)
    lines.extend(mapped)
    lines.append("endtask")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    # Words of the mapped memories are listed once, by memory
    def unmapped(paths, memories_mapped):
        result = []
        for path in paths:
            scope, _, name = path.rpartition(".")
            element = ELEMENT.match(name)
            if element and f"{scope}.{element.group(1)}" in memories_mapped:
                continue
            result.append(path)
        return result

    only_source = unmapped(only_source, mapped_sources)
    only_target = unmapped(only_target, mapped_targets)
    with open(args.report, "w") as report:
        report.write(f"copied {len(singles)} registers and {len(memories)} memories of {words} words, "
                     f"{len(mapped_targets)} bin memories mapped from {len(mapped_sources)} halves\n")
        for title, paths in (("previous release only", only_source), ("new release only, own draw", only_target),
                             ("widths differ, own draw", differ), ("bin halves mapped", mapped_sources),
                             ("bin memories mapped", mapped_targets)):
            report.write(f"{title}: {len(paths)}\n")
            for path in paths:
                report.write(f"  {path}\n")
    print(f"start state: {len(singles)} registers and {len(memories)} memories ({words} words) copied, "
          f"{len(mapped_targets)} bin memories mapped, "
          f"{len(only_target) + len(differ)} registers of the new release keep their own draw, "
          f"{len(only_source)} of the previous release have no counterpart")
    if not singles:
        sys.exit("start_state: no register copied")


if __name__ == "__main__":
    main()
