#!/usr/bin/env python3
"""Cell Liberty of two revisions, for the cells that a layout uses"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAPACITANCE_RANGES = ("rise_capacitance_range", "fall_capacitance_range")


class CompareError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(file_name):
    try:
        with open(file_name) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read {file_name}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    tokens = []
    position = 0
    line_number = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            line = text.split("\n")[line_number - 1]
            raise CompareError(f"{file_name}:{line_number}: cannot read '{line.strip()}'")
        value = match.group(1) or match.group(2) or match.group(3)
        line_number += text.count("\n", position, match.start(match.lastindex))
        tokens.append((value, line_number))
        line_number += value.count("\n")
        position = match.end()
    return tokens


def parse_liberty(file_name):
    """Groups and attributes of a Liberty file"""
    tokens = tokens_of(file_name)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CompareError(f"{file_name}: file ends inside a statement")
        value, line = tokens[position]
        if expected is not None and value != expected:
            raise CompareError(f"{file_name}:{line}: expected '{expected}', found '{value}'")
        position += 1
        return value, line

    def peek():
        if position >= len(tokens):
            raise CompareError(f"{file_name}: file ends inside a statement")
        return tokens[position][0]

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            value, line = take()
            if value in "(){}:;,":
                raise CompareError(f"{file_name}:{line}: cannot read an argument at '{value}'")
            values.append(value.strip('"'))
            if peek() == ",":
                take(",")
        take(")")
        return values

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if name in "(){}:;,":
                raise CompareError(f"{file_name}:{line}: cannot read a statement at '{name}'")
            following = peek()
            if following == ":":
                take(":")
                value = take()[0]
                if value in "(){}:;,":
                    raise CompareError(f"{file_name}:{line}: attribute {name} has no value")
                take(";")
                group.attributes[name] = value.strip('"')
            elif following == "(":
                values = arguments()
                if peek() == "{":
                    take("{")
                    child = Group(name, values, line)
                    group.groups.append(child)
                    body(child)
                else:
                    take(";")
                    group.attributes[name] = values
            else:
                raise CompareError(f"{file_name}:{line}: cannot read the statement '{name} {following}'")

    name, line = take()
    if name != "library":
        raise CompareError(f"{file_name}:{line}: the file does not begin with a library group")
    top = Group(name, arguments(), line)
    take("{")
    body(top)
    if position != len(tokens):
        raise CompareError(f"{file_name}:{tokens[position][1]}: text after the library group")
    return top


def signoff_revision():
    result = subprocess.run(["tclsh"], input=f"source {ROOT}/flow/libraries.tcl\nputs $liberty_signoff_revision\n",
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise CompareError(f"flow/libraries.tcl names no sign-off revision: {result.stderr.strip()}")
    return result.stdout.strip()


def liberty_file(corner, revision):
    """Cell Liberty as flow/libraries.tcl chooses it"""
    script = f"source {ROOT}/flow/libraries.tcl\nputs [liberty_cell_file {corner} {revision}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise CompareError(f"flow/libraries.tcl gave no cell Liberty of {corner} at {revision}: "
                           f"{result.stderr.strip()}")
    return result.stdout.strip()


def layout_cells(def_file):
    """Instances of each master in a DEF's components"""
    counts = Counter()
    declared = None
    inside = False
    try:
        handle = open(def_file)
    except OSError as error:
        raise CompareError(f"cannot read {def_file}: {error}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) < 3:
                    raise CompareError(f"{def_file}:{line_number}: cannot read '{stripped}'")
                counts[fields[2]] += 1
            elif not stripped.startswith("+") and stripped not in ("", ";"):
                raise CompareError(f"{def_file}:{line_number}: cannot read '{stripped}'")
    if declared is None:
        raise CompareError(f"{def_file}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise CompareError(f"{def_file}: {sum(counts.values())} components read, {declared} declared")
    return counts


def table_values(group, file_name):
    values = group.attributes.get("values")
    if values is None:
        raise CompareError(f"{file_name}:{group.line}: table {group.kind} has no values")
    try:
        return [float(number) for row in values for number in row.split(",")]
    except ValueError:
        raise CompareError(f"{file_name}:{group.line}: table {group.kind} has a value that is not a number")


def arcs_of(cell, file_name):
    """Tables of each timing arc, keyed by pin, related pin, type and condition"""
    arcs = {}
    for pin in cell.children("pin"):
        for timing in pin.children("timing"):
            key = (pin.arguments[0], timing.attributes.get("related_pin", ""),
                   timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("when", ""))
            while key in arcs:
                key = key + ("again",)
            tables = {}
            for table in timing.groups:
                if table.kind in DELAY_TABLES + TRANSITION_TABLES + CONSTRAINT_TABLES:
                    indices = tuple(tuple(value) for name, value in sorted(table.attributes.items())
                                    if name.startswith("index_"))
                    tables[table.kind] = (indices, table_values(table, file_name))
            arcs[key] = tables
    return arcs


def pin_loads(cell):
    loads = {}
    for pin in cell.children("pin"):
        if pin.attributes.get("direction", "").strip('"') != "input":
            continue
        figures = {}
        for name in CAPACITANCES:
            if name in pin.attributes:
                figures[name] = float(pin.attributes[name])
        for name in CAPACITANCE_RANGES:
            if name in pin.attributes:
                low, high = (float(value) for value in pin.attributes[name])
                figures[name] = (low, high)
        loads[pin.arguments[0]] = figures
    return loads


def compare_cell(name, before, after, before_file, after_file):
    """Largest changes of one cell's tables and input loads"""
    result = {"delay": (0.0, 0.0), "transition": (0.0, 0.0), "constraint": (0.0, 0.0), "changed": 0, "tables": 0,
              "notes": [], "load_high": 0.0, "load_low": 0.0}
    old_arcs, new_arcs = arcs_of(before, before_file), arcs_of(after, after_file)
    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in old_arcs or key not in new_arcs:
            side = after_file if key not in old_arcs else before_file
            result["notes"].append(f"arc {'/'.join(part for part in key if part)} only in {side}")
            continue
        for kind in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            if kind not in old_arcs[key] or kind not in new_arcs[key]:
                result["notes"].append(f"{kind} of {key[1]} to {key[0]} in one revision only")
                continue
            (old_index, old_values), (new_index, new_values) = old_arcs[key][kind], new_arcs[key][kind]
            result["tables"] += 1
            if old_index != new_index or len(old_values) != len(new_values):
                result["notes"].append(f"{kind} of {key[1]} to {key[0]} has other indices")
                result["changed"] += 1
                continue
            if old_values == new_values:
                continue
            result["changed"] += 1
            group = ("delay" if kind in DELAY_TABLES else "transition" if kind in TRANSITION_TABLES
                     else "constraint")
            for old, new in zip(old_values, new_values):
                change = new - old
                relative = change / abs(old) if old else 0.0
                if abs(change) > abs(result[group][0]):
                    result[group] = (change, relative)
    old_loads, new_loads = pin_loads(before), pin_loads(after)
    for pin in old_loads:
        if pin not in new_loads:
            result["notes"].append(f"input {pin} only in {before_file}")
            continue
        for name in CAPACITANCE_RANGES:
            if name not in old_loads[pin] or name not in new_loads[pin]:
                result["notes"].append(f"{name} of {pin} in one revision only")
                continue
            (old_low, old_high), (new_low, new_high) = old_loads[pin][name], new_loads[pin][name]
            result["load_high"] = max(result["load_high"], new_high / old_high - 1.0)
            result["load_low"] = min(result["load_low"], new_low / old_low - 1.0)
    return result


def compare(arguments):
    if arguments.before is None:
        arguments.before = signoff_revision()
    before_file = liberty_file(arguments.corner, arguments.before)
    after_file = liberty_file(arguments.corner, arguments.after)
    print(f"compare liberty: {arguments.corner} corner, {before_file} against {after_file}")
    counts = layout_cells(arguments.def_file)
    print(f"compare liberty: {sum(counts.values())} instances of {len(counts)} masters in {arguments.def_file}")
    libraries = {}
    for revision, file_name in ((arguments.before, before_file), (arguments.after, after_file)):
        top = parse_liberty(file_name)
        libraries[revision] = {cell.arguments[0]: cell for cell in top.children("cell")}
        if not libraries[revision]:
            raise CompareError(f"{file_name}: no cells")
        print(f"compare liberty: {len(libraries[revision])} cells in revision {revision}")
    used = {name: count for name, count in counts.items() if name in libraries[arguments.before]}
    missing = [name for name in used if name not in libraries[arguments.after]]
    if missing:
        raise CompareError(f"revision {arguments.after} lacks {', '.join(sorted(missing))}")
    if not used:
        raise CompareError("the layout uses no cell of the Liberty")
    others = sorted(name for name in counts if name not in used)
    rows = []
    for name, count in used.items():
        result = compare_cell(name, libraries[arguments.before][name], libraries[arguments.after][name],
                              before_file, after_file)
        rows.append((name, count, result))
    if sum(result["tables"] for _, _, result in rows) == 0:
        raise CompareError("no timing table compared")

    lines = [f"{arguments.corner} corner, revision {arguments.before} ({before_file}) against "
             f"{arguments.after} ({after_file})",
             f"layout {arguments.def_file}: {sum(used.values())} instances of {len(used)} cell types in the Liberty; "
             f"not in it: {', '.join(f'{name} ({counts[name]})' for name in others) or 'none'}",
             "",
             "Timing tables that changed, largest change of each kind (ns, and relative to the old entry)",
             f"{'cell':<22} {'instances':>9} {'tables':>11} {'delay':>18} {'transition':>18} {'constraint':>18}"]

    def figure(pair):
        return f"{pair[0]:+.4f} ({pair[1]:+6.1%})" if pair[0] else "same"

    changed = [row for row in rows if row[2]["changed"]]
    for name, count, result in sorted(changed, key=lambda row: -abs(row[2]["delay"][0])):
        lines.append(f"{name:<22} {count:>9} {result['changed']:>4} of {result['tables']:<4} "
                     f"{figure(result['delay']):>18} {figure(result['transition']):>18} "
                     f"{figure(result['constraint']):>18}")
    unchanged = [row for row in rows if not row[2]["changed"]]
    lines.append(f"{len(unchanged)} cell types with {sum(count for _, count, _ in unchanged)} instances have the "
                 f"same timing tables in both revisions")
    lines.append("")
    lines.append(f"Input capacitance ranges of revision {arguments.after} against {arguments.before}: largest rise "
                 f"of the upper bound and fall of the lower one over the cell's inputs, by instances")
    lines.append(f"{'cell':<22} {'instances':>9} {'max':>8} {'min':>8}")
    for name, count, result in sorted(rows, key=lambda row: -row[1]):
        if result["load_high"] or result["load_low"]:
            lines.append(f"{name:<22} {count:>9} {result['load_high']:+8.1%} {result['load_low']:+8.1%}")
    notes = [(name, note) for name, _, result in rows for note in result["notes"]]
    if notes:
        lines.append("")
        lines.append("Arcs that could not be compared")
        lines.extend(f"{name}: {note}" for name, note in notes)
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose cells are compared")
    parser.add_argument("--corner", required=True, help="corner of flow/libraries.tcl")
    parser.add_argument("--before", help="first revision, sign-off's if not given")
    parser.add_argument("--after", required=True, help="second revision")
    parser.add_argument("--out", required=True, help="comparison to write")
    arguments = parser.parse_args()
    try:
        text = compare(arguments)
    except CompareError as error:
        print(f"compare liberty: FAIL {error}")
        return 1
    print(text, end="")
    print(f"compare liberty: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
