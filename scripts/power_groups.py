#!/usr/bin/env python3
"""Power by group and unit"""

import collections
import re
import sys

CLOCK_PINS = {"CLK", "CLK_A", "CLK_B", "A_CLK", "B_CLK"}
MACRO_PREFIX = "RM_IHPSG13_"
FLOP = re.compile(r"^sg13g2_s?df")
GATE = "sg13g2_slgcp"
MUX = "sg13g2_mux2"
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
LANE_PARTS = ("u_window", "u_row_merge.u_queue", "u_col_merge.u_queue", "u_row_merge", "u_col_merge",
              "u_skid", "u_cell")


def read_netlist(path):
    """Cells, and the driver and loads of every net"""
    text = open(path).read()
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    body = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]*)\s*\)")
    for match in body.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\").strip()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(match.group(3))}
        cells[name] = (cell, pins)
        for port, net in pins.items():
            if not net:
                continue
            if port in ("X", "Y", "Q", "Q_N", "GCLK"):
                driver[net] = name
            else:
                loads[net].append((name, port))
    return cells, driver, loads


def unit_of(name):
    """The unit, and the part of a lane, that holds an instance"""
    if "." not in name:
        return None, None
    unit = name.split(".")[0]
    part = ""
    if unit.startswith("g_lane"):
        rest = name.split(".", 2)[2] if name.count(".") >= 2 else ""
        part = next((p for p in LANE_PARTS if rest.startswith(p + ".")), "lane registers and logic")
        unit = "g_lane[k]"
    elif unit.startswith("g_bank"):
        unit = "g_bank[b]"
    return unit, part


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py INSTANCES.tsv NETLIST.v")
    cells, driver, loads = read_netlist(sys.argv[2])
    print(f"power groups: {len(cells)} instances in the netlist")

    # Mark the clock network from every register and macro clock pin up to the clock ports
    clock_cells = set()
    pending = [net for net, sinks in loads.items()
               if any(port in CLOCK_PINS and (FLOP.match(cells[c][0]) or cells[c][0].startswith(MACRO_PREFIX)
                      or cells[c][0].startswith(GATE)) for c, port in sinks)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        cell, pins = cells[source]
        if REPEATER.match(cell) or cell.startswith(GATE) or cell.startswith(MUX):
            clock_cells.add(source)
            for port in (("A",) if REPEATER.match(cell) else ("CLK", "A0", "A1")):
                if port in pins:
                    pending.append(pins[port])
    print(f"power groups: {len(clock_cells)} clock network cells")

    # Give each clock cell the unit of the registers below it, if there is one
    def below(name, found, depth=0):
        cell, pins = cells[name]
        out = pins.get("GCLK") or pins.get("X") or pins.get("Y")
        for sink, port in loads.get(out, []):
            if sink in clock_cells and depth < 40:
                below(sink, found, depth + 1)
            elif port in CLOCK_PINS:
                found.add(unit_of(sink))
        return found

    # Sum the sign-off run's power of each instance
    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    parts = collections.defaultdict(collections.Counter)
    missing = 0
    with open(sys.argv[1]) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            watts = float(total)
            if cell.startswith(MACRO_PREFIX):
                group = "macros"
            elif FLOP.match(cell):
                group = "registers"
            elif name in clock_cells:
                group = "clock network"
            else:
                group = "combinational"
            if name not in cells and not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                missing += 1
            groups[group] += watts
            unit, part = unit_of(name)
            if unit is None and group == "clock network":
                owners = below(name, set())
                unit, part = owners.pop() if len(owners) == 1 else ("clock trunks and shared tree", "")
            if unit is None:
                unit, part = "top-level repair buffers", ""
            units[unit][group] += watts
            if part:
                parts[part][group] += watts
    if missing:
        sys.exit(f"power groups: {missing} instances of the power table are not in the netlist")

    # Print the tables in mW
    names = ("registers", "combinational", "clock network", "macros")
    print(f"{'group':<16} {'mW':>9}")
    for group in names:
        print(f"{group:<16} {1000 * groups[group]:9.3f}")
    print(f"{'total':<16} {1000 * sum(groups.values()):9.3f}")
    for title, table in (("unit", units), ("lane part, all lanes", parts)):
        print()
        print(f"{title:<30}" + "".join(f" {n:>14}" for n in names) + f" {'total':>9}")
        for key in sorted(table, key=lambda k: -sum(table[k].values())):
            print(f"{key:<30}" + "".join(f" {1000 * table[key][n]:14.3f}" for n in names)
                  + f" {1000 * sum(table[key].values()):9.3f}")


if __name__ == "__main__":
    main()
