#!/usr/bin/env python3
"""usage: logic_count.py BEFORE.v AFTER.v

Counts the cells of two synthesized netlists by the registers and output
ports that each cell feeds. A cell that feeds more than one group of
registers is counted as shared.
"""
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
MACRO_OUTPUTS = {"out_word", "out_valid", "out_error", "scan_out"}
LANE_FIELDS = {23: "lane 0", 31: "lane 0", 55: "lane 1", 63: "lane 1"}


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [part.strip() for part in expression.split(",") if part.strip()]


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.M):
        ports[name] = direction
    cells = {}
    pattern = re.compile(r"^  (\w+) (\\?\S+)\s+\((.*?)\n  \);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body)
        cells[name.lstrip("\\")] = (master, [(pin, split_nets(nets)) for pin, nets in pins])
    return ports, cells


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    match = re.match(r"(u_merge\.clu_data)\[(\d+)\]$", base)
    if match:
        bit = int(match.group(2))
        return f"u_merge.clu_data {LANE_FIELDS[bit]} fields" if bit in LANE_FIELDS else "u_merge.clu_data other bits"
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"^tile\[\d+\]\.", "tile[i].", base)


def analyse(path):
    ports, cells = read_netlist(path)
    driver = {}
    loads = defaultdict(list)
    clock_of = {}
    for name, (master, pins) in cells.items():
        macro = not master.endswith(("_L", "_R", "_SL"))
        for pin, nets in pins:
            output = pin in (MACRO_OUTPUTS if macro else OUTPUT_PINS)
            for net in nets:
                if output:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
        if is_register(master):
            clock_of[name] = next(nets[0] for pin, nets in pins if pin == "CLK")

    # groups reached by each cell's outputs, found from the sinks backwards
    reach = defaultdict(set)
    sinks = []
    for name, (master, pins) in cells.items():
        macro = not master.endswith(("_L", "_R", "_SL"))
        if is_register(master):
            group = register_group(name)
            sinks += [(net, group) for pin, nets in pins if pin == "D" for net in nets]
        elif macro:
            sinks += [(net, "tile inputs") for pin, nets in pins if pin not in MACRO_OUTPUTS for net in nets]
    for net in driver:
        if ports.get(port_of(net)) == "output":
            sinks.append((net, port_of(net)))
    for net, group in sinks:
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = driver.get(current)
            if cell is None:
                continue
            master, pins = cells[cell]
            if is_register(master) or not master.endswith(("_L", "_R", "_SL")):
                continue
            reach[cell].add(group)
            stack += [net for pin, nets in pins if pin not in OUTPUT_PINS for net in nets]

    groups = Counter()
    registers = Counter()
    domains = defaultdict(set)
    types = defaultdict(Counter)
    for name, (master, pins) in cells.items():
        if is_register(master):
            group = register_group(name)
            registers[group] += 1
            domains[group].add(clock_of[name])
            types[group][master] += 1
        elif name in reach:
            group = next(iter(reach[name])) if len(reach[name]) == 1 else "shared"
            groups[group] += 1
            types[group][master] += 1
    for name in cells:
        if name not in reach and not is_register(cells[name][0]):
            groups["unloaded or macro"] += 1
    for group in list(groups):
        if group.startswith("ahb_"):
            domains[group].add("hclk")
        elif group.startswith("clu_"):
            domains[group].add("clk")
    return groups, registers, domains, types, Counter(master for master, _ in cells.values())


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: logic_count.py BEFORE.v AFTER.v")
    before = analyse(sys.argv[1])
    after = analyse(sys.argv[2])
    names = sorted(set(before[0]) | set(after[0]) | set(before[1]) | set(after[1]))

    print(f"{'group':44} {'clock':9} {'registers':>15} {'other cells':>15}")
    totals = defaultdict(lambda: [0, 0, 0, 0])
    for group in names:
        counts = (before[1][group], after[1][group], before[0][group], after[0][group])
        if counts[0] == counts[1] and counts[2] == counts[3] and before[3][group] == after[3][group]:
            continue
        clock = ",".join(sorted(before[2][group] | after[2][group])) or "-"
        print(f"{group:44} {clock:9} {counts[0]:>6} -> {counts[1]:<6} {counts[2]:>6} -> {counts[3]:<6}")
        for index in range(4):
            totals[clock][index] += counts[index]
    print()
    for clock, counts in sorted(totals.items()):
        print(f"groups on {clock}: registers {counts[1] - counts[0]:+d}, other cells {counts[3] - counts[2]:+d}")
    print(f"whole netlist: cells {sum(after[4].values()) - sum(before[4].values()):+d}")

    print()
    print("cell types that changed, whole netlist")
    for master in sorted(set(before[4]) | set(after[4])):
        change = after[4][master] - before[4][master]
        if change:
            print(f"  {master:28} {before[4][master]:>6} -> {after[4][master]:<6} {change:+d}")

    print()
    print("cell types of the groups that changed")
    for group in names:
        if before[3][group] == after[3][group]:
            continue
        listed = ", ".join(f"{master} {after[3][group][master] - before[3][group][master]:+d}"
                           for master in sorted(set(before[3][group]) | set(after[3][group]))
                           if after[3][group][master] != before[3][group][master])
        print(f"  {group}: {listed}")


if __name__ == "__main__":
    main()
