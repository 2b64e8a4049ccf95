#!/usr/bin/env python3
"""Stage delays of the same paths on two cell revisions"""

import argparse
import re
import sys
from collections import Counter, defaultdict

HEADER = re.compile(r"^path (\d+): (.+) on (\S+), slack (-?[0-9.]+) ns, (.+) to (.+)$")
POINT = re.compile(r"^([\^v]) (\S+) \(([^)]+)\)$")
LABELS = {
    "clock source latency": "clock",
    "clock network delay (propagated)": "clock",
    "input external delay": "external",
    "output external delay": "external",
    "clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "pessimism",
    "library setup time": "check",
    "library hold time": "check",
    "library recovery time": "check",
    "library removal time": "check",
    "clock gating setup time": "check",
    "clock gating hold time": "check",
}
COLUMNS = {"fanout": (0, 6), "cap": (6, 16), "slew": (16, 26), "delay": (26, 36), "time": (36, 46)}
SKIPPED = ("Fanout ", "Path Type: ", "Path Group: ")


class ReportError(Exception):
    pass


def number(text, where):
    text = text.strip()
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def read_report(file_name):
    """Paths of one report, each with its header and its points in order"""
    try:
        with open(file_name) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReportError(f"cannot read {file_name}: {error}")
    paths = []
    summaries = []
    path = None
    block = 0
    for number_of_line, line in enumerate(lines, 1):
        where = f"{file_name}:{number_of_line}"
        header = HEADER.match(line)
        if header:
            path = {"title": header.group(2), "revision": header.group(3), "slack": float(header.group(4)), "start": header.group(5),
                    "end": header.group(6), "points": [], "startpoint": None, "slack_line": None}
            paths.append(path)
            block = 0
            continue
        stripped = line.strip()
        if stripped == "" or set(stripped) == {"-"} or stripped.startswith(SKIPPED):
            continue
        if path is None and stripped.startswith("failing ") and not summaries:
            summaries.append(stripped)
            continue
        if path is None:
            raise ReportError(f"{where}: text before the first path header")
        if stripped.startswith("Startpoint: "):
            path["startpoint"] = stripped.split()[1]
            block = 1
            section = "launch clock"
            continue
        if stripped.startswith("Endpoint: ") or (stripped.startswith("(") and stripped.endswith(")")):
            continue
        fields = {name: number(line[a:b], where) for name, (a, b) in COLUMNS.items()}
        description = line[46:].strip()
        if re.match(r"^[\^v] ", description) and description[2:] in LABELS:
            description = description[2:]
        if description in ("data arrival time", "data required time"):
            if description == "data arrival time" and block == 1:
                block = 2
                section = "capture clock"
            continue
        slack = re.match(r"^slack \((MET|VIOLATED)\)$", description)
        if slack:
            path["slack_line"] = fields["time"]
            continue
        edge_clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", description)
        point = POINT.match(description)
        if edge_clock or description in ("max_delay", "min_delay"):
            kind, key = "edge", description
        elif description in LABELS:
            kind, key = LABELS[description], description
            if kind == "external" and block == 1:
                section = "data"
        elif point:
            kind, key = "point", description
            pin, cell = point.group(2), point.group(3)
            starts = path["startpoint"] and pin.startswith(path["startpoint"] + "/")
            if block == 1 and section == "launch clock" and (pin == path["startpoint"] or
                                                               (starts and fields["fanout"] is not None)):
                section = "data"
        else:
            raise ReportError(f"{where}: cannot read '{line.strip()}'")
        if fields["delay"] is None and kind != "edge":
            raise ReportError(f"{where}: no delay in '{line.strip()}'")
        if kind in ("uncertainty", "pessimism", "check", "external") and block == 2:
            part = kind if kind != "external" else "output external"
        elif kind == "external":
            part = "input external"
        else:
            part = section
        path["points"].append({"part": part, "kind": kind, "key": key, "cell": point.group(3) if point else "",
                               "driver": bool(point) and fields["fanout"] is not None, **fields})
    if not paths:
        raise ReportError(f"{file_name}: no paths")
    if not summaries:
        raise ReportError(f"{file_name}: no count of failing endpoints")
    paths[0]["failing"] = summaries[0]
    for path in paths:
        if not path["points"] or path["slack_line"] is None:
            raise ReportError(f"{file_name}: path '{path['title']}' has no points or no slack")
        if abs(path["slack_line"] - path["slack"]) > 0.00051:
            raise ReportError(f"{file_name}: path '{path['title']}' reports slack {path['slack_line']}, "
                              f"its header {path['slack']}")
    return paths


def parts_of(path):
    totals = defaultdict(float)
    for point in path["points"]:
        if point["kind"] != "edge":
            totals[point["part"]] += point["delay"]
        if point["kind"] == "point":
            totals[(point["part"], "cell" if point["driver"] else "wire")] += point["delay"]
    return totals


def pair_points(before, after):
    """Pair points by part and description, in order of appearance"""
    def keyed(path):
        seen = Counter()
        found = {}
        for point in path["points"]:
            key = (point["part"], point["key"])
            seen[key] += 1
            found[key + (seen[key],)] = point
        return found
    old, new = keyed(before), keyed(after)
    pairs = [(key, old.get(key), new.get(key)) for key in new]
    pairs += [(key, old[key], None) for key in old if key not in new]
    return pairs


PARTS = ("launch clock", "input external", "data", "capture clock", "output external", "uncertainty", "pessimism",
         "check")


def compare(before_name, after_name, output, top):
    before_paths = read_report(before_name)
    after_paths = read_report(after_name)
    if len(before_paths) != len(after_paths):
        raise ReportError(f"{before_name} has {len(before_paths)} paths, {after_name} {len(after_paths)}")
    by_cell = defaultdict(list)
    lines = [before_paths[0]["failing"], after_paths[0]["failing"]]
    for before, after in zip(before_paths, after_paths):
        if (before["start"], before["end"]) != (after["start"], after["end"]):
            raise ReportError(f"path '{after['title']}' is {after['start']} to {after['end']} in {after_name}, "
                              f"{before['start']} to {before['end']} in {before_name}")
        lines.append("")
        lines.append(f"{after['title']}: {after['start']} to {after['end']}")
        lines.append(f"  slack {before['slack']:+.4f} -> {after['slack']:+.4f} ns "
                     f"({after['slack'] - before['slack']:+.4f})")
        old_parts, new_parts = parts_of(before), parts_of(after)
        for part in PARTS:
            if part in old_parts or part in new_parts:
                old, new = old_parts.get(part, 0.0), new_parts.get(part, 0.0)
                split = ""
                if (part, "cell") in new_parts:
                    cells = new_parts[(part, "cell")] - old_parts.get((part, "cell"), 0.0)
                    wires = new_parts.get((part, "wire"), 0.0) - old_parts.get((part, "wire"), 0.0)
                    split = f", cells {cells:+.4f}, wires {wires:+.4f}"
                lines.append(f"  {part:<16} {old:9.4f} {new:9.4f} {new - old:+9.4f} ns{split}")
        moved = []
        unmatched = 0
        for key, old, new in pair_points(before, after):
            if old is None or new is None:
                unmatched += 1
                continue
            if old["kind"] != "point":
                continue
            change = new["delay"] - old["delay"]
            kind = "cell" if new["driver"] else "wire"
            if new["cell"] in ("in", "out"):
                kind = "port"
            moved.append((change, key[0], key[1], new["cell"], kind, old, new))
            if kind == "cell":
                by_cell[new["cell"]].append(change)
        if unmatched:
            lines.append(f"  {unmatched} points lie on one revision's path only (another clock pin or reference)")
        lines.append(f"  stages moved most, {before['revision']} -> {after['revision']}")
        for change, part, key, cell, kind, old, new in sorted(moved, key=lambda item: -abs(item[0]))[:top]:
            load = "" if old["cap"] is None else f" cap {old['cap']:.4f} -> {new['cap']:.4f} pF"
            lines.append(f"    {part:<14} {key:<60} {kind} {old['delay']:.4f} -> {new['delay']:.4f} "
                         f"({change:+.4f}){load}, slew {old['slew']:.4f} -> {new['slew']:.4f}")
    if not by_cell:
        raise ReportError("no cell stage on any path")
    lines.append("")
    lines.append("cell delay change along these paths, by cell type: stages, mean and largest change")
    for cell, changes in sorted(by_cell.items(), key=lambda item: -max(abs(change) for change in item[1])):
        largest = max(changes, key=abs)
        lines.append(f"  {cell:<22} {len(changes):4d} {sum(changes) / len(changes):+9.4f} {largest:+9.4f} ns")
    text = "\n".join(lines).lstrip("\n") + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report of revision paths on the first revision")
    parser.add_argument("after", help="report of the same paths on the second revision")
    parser.add_argument("--out", required=True, help="comparison to write")
    parser.add_argument("--top", type=int, default=8, help="stages listed for each path")
    arguments = parser.parse_args()
    print(f"compare paths: {arguments.before} against {arguments.after}")
    try:
        text = compare(arguments.before, arguments.after, arguments.out, arguments.top)
    except ReportError as error:
        print(f"compare paths: FAIL {error}")
        return 1
    print(text, end="")
    print(f"compare paths: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
