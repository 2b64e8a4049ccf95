#!/usr/bin/env python3
"""Late and early timing models of the block, fitted to its port slacks from the model writer's nominal one."""

import argparse
import re
import sys
from pathlib import Path

CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGE_OF = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
TABLE = re.compile(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\(([^)]*)\)\s*\{(.*?)\}", re.S)
VALUES = re.compile(r"values\(([^)]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_table(path, kinds):
    """Rows of a timing session's table, by their first word, each checked for its length."""
    rows = {kind: [] for kind in kinds}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] not in kinds or len(fields) != kinds[fields[0]]:
            raise ValueError(f"unread line in {path}: {line}")
        rows[fields[0]].append(fields[1:])
    return rows


def read_slacks(path, kinds):
    """{(port, edge, delay): (slack, clock)} and {(clock, delay): arrival} of one timing session."""
    rows = read_table(path, kinds)
    slacks = {(port, edge, delay): (float(value), clock) for port, edge, delay, value, clock in rows["slack"]}
    references = {(clock, delay): float(value) for clock, delay, value in rows["reference"]}
    if not slacks:
        raise ValueError(f"no port slack in {path}")
    return rows, slacks, references


def fit_shifts(nominal_path, environment_path, pins_path):
    """Derate factors and {port: {arc: {edge: ns}}} that make the models read the block's port slacks.

    The nominal session times the block as the model writer does, with the driver's transitions but no
    driver at the ports, and no derates. The environment session times it as sign-off does, with the derates and the specification's
    driver on the port nets. The chip then adds its driver's delay on the model's pins, which the pins
    session gives, and counts each budget from the environment session's reference arrival.
    """
    rows, nominal, nominal_references = read_slacks(nominal_path, {"derate": 3, "slack": 6, "reference": 4,
                                                                   "load": 2, "arrival": 5})
    factors = {side: float(value) for side, value in rows["derate"]}
    if len(rows["load"]) != 1:
        raise ValueError(f"{nominal_path} gives no single output load")
    load = float(rows["load"][0][0])
    arrivals = {(port, edge, delay): float(value) for port, edge, delay, value in rows["arrival"]}
    if set(factors) != {"early", "late"}:
        raise ValueError(f"{nominal_path} gives no early and late derate")
    _, environment, environment_references = read_slacks(environment_path,
                                                         {"slew": 6, "slack": 6, "reference": 4, "arrival": 5})
    pins = {(port, edge, delay): float(value)
            for port, edge, delay, value in read_table(pins_path, {"pin": 5})["pin"]}
    if set(nominal) != set(environment):
        raise ValueError(f"the port paths of {nominal_path.name} and {environment_path.name} differ: "
                         f"{sorted(set(nominal) ^ set(environment))[:6]}")

    shifts = {}
    for key in sorted(nominal):
        port, edge, delay = key
        nominal_slack, clock = nominal[key]
        environment_slack, environment_clock = environment[key]
        if clock != environment_clock:
            raise ValueError(f"{port} {edge} {delay} counts from {clock} and from {environment_clock}")
        moved = 0.0
        clock_pin = {"max": 0.0, "min": 0.0}
        if clock != "-":
            moved = environment_references[(clock, delay)] - nominal_references[(clock, delay)]
            if (clock, "rise", "max") not in pins:
                raise ValueError(f"{port} counts from {clock}, which is no clock pin of the model")
            clock_pin = {side: pins[(clock, "rise", side)] for side in ("max", "min")}
        change = nominal_slack - environment_slack
        if (port, edge, delay) in pins:
            data_pin = pins[(port, edge, delay)]
            if delay == "max":
                arc, shift = "setup", change - moved + clock_pin["min"] - data_pin
            else:
                arc, shift = "hold", change + moved + data_pin - clock_pin["max"]
        elif delay == "max":
            arc, shift = "late", change + moved - clock_pin["max"]
        else:
            arc, shift = "early", moved - change - clock_pin["min"]
        shifts.setdefault(port, {}).setdefault(arc, {})[edge] = shift
    return factors, shifts, load, arrivals


def closing_brace(text, start):
    """Index just after the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces in the model")


def edge_shift(pin, arc, shift, edge):
    if edge not in shift:
        raise ValueError(f"{pin} has a {edge} {arc} table and no measured {edge} shift")
    return shift[edge]


def change_values(body, change):
    """Apply change(edge, value) to every number of every delay or constraint table in one timing group."""
    seen = set()

    def table(match):
        kind, template, inside = match.groups()
        edge = EDGE_OF[kind]
        seen.add(edge)

        def values(found):
            numbers = NUMBER.sub(lambda number: f"{change(edge, float(number.group(0))):.5f}", found.group(1))
            return f"values({numbers})"

        inside, count = VALUES.subn(values, inside)
        if count != 1:
            raise ValueError(f"a {kind} table without exactly one values list")
        return f"{kind}({template}) {{{inside}}}"

    body = TABLE.sub(table, body)
    if not seen:
        raise ValueError("a timing group without a delay or constraint table")
    return body


def table_at(body, kind, load):
    """A one-dimensional delay table of a timing group at one load, interpolated as a timer does."""
    match = re.search(kind + r"\(\w+\)\s*\{\s*index_1\(\"([^\"]*)\"\);\s*values\(\"([^\"]*)\"\);\s*\}", body)
    if match is None:
        raise ValueError(f"no one-dimensional {kind} table in an output arc")
    loads = [float(value) for value in match.group(1).split(",")]
    values = [float(value) for value in match.group(2).split(",")]
    if len(loads) != len(values) or len(loads) < 2:
        raise ValueError(f"a {kind} table whose index and values differ in length")
    upper = next((index for index, value in enumerate(loads) if value >= load), len(loads) - 1)
    upper = min(max(upper, 1), len(loads) - 1)
    lower = upper - 1
    slope = (values[upper] - values[lower]) / (loads[upper] - loads[lower])
    return values[lower] + slope * (load - loads[lower])


def fitted_model(text, factors, shifts, arc_of_output, load, arrivals):
    """One model: every check arc shifted, every output's clock-to-output arc shifted as arc_of_output says."""
    used = set()
    scaled = []
    counts = {"setup": 0, "hold": 0, "output": 0, "clock tree": 0}
    pieces = []
    position = 0
    pin = None
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{|timing\(\)\s*\{', text):
        if match.group(1):
            pin = match.group(1)
            continue
        start = match.start()
        end = closing_brace(text, match.end() - 1)
        body = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if pin is None or kind is None:
            raise ValueError(f"a timing group without a pin or a timing_type at offset {start}")
        kind = kind.group(1)
        pieces.append(text[position:start])
        position = end

        if kind in CONSTRAINTS:
            arc = CONSTRAINTS[kind]
            if arc not in shifts.get(pin, {}):
                raise ValueError(f"{pin} has a {kind} arc and no measured {arc} shift")
            shift = shifts[pin][arc]
            pieces.append(change_values(body, lambda edge, value: value + edge_shift(pin, arc, shift, edge)))
            used.add((pin, arc))
            counts[arc] += 1
        elif kind == "rising_edge":
            arc = arc_of_output
            if pin in shifts and arc in shifts[pin]:
                # Count the table's own interpolation error at the chip's load into the shift
                # Away from that load, the table's change with the load takes the derate as well.
                delay = "max" if arc == "late" else "min"
                shift = {}
                at_load = {}
                for edge, kind in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    if (pin, edge, delay) not in arrivals:
                        raise ValueError(f"{pin} has no {edge} {delay} arrival")
                    at_load[edge] = table_at(body, kind, load)
                    error = at_load[edge] - arrivals[(pin, edge, delay)]
                    shift[edge] = edge_shift(pin, arc, shifts[pin][arc], edge) - error
                factor = factors[arc]
                pieces.append(change_values(body, lambda edge, value:
                                            value + shift[edge] + (factor - 1) * (value - at_load[edge])))
                used.add((pin, arc))
            else:
                # An output that the mode leaves untimed takes the derate itself
                factor = factors[arc]
                pieces.append(change_values(body, lambda edge, value: value * factor))
                scaled.append(pin)
            counts["output"] += 1
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            factor = factors["early" if kind.startswith("min") else "late"]
            pieces.append(change_values(body, lambda edge, value: value * factor))
            counts["clock tree"] += 1
        else:
            raise ValueError(f"{pin} has a timing_type {kind} that the fitted model does not handle")
    pieces.append(text[position:])
    if counts["setup"] == 0 or counts["hold"] == 0 or counts["output"] == 0:
        raise ValueError("the model has no setup, hold or output arc")
    return "".join(pieces), used, scaled, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path, help="the model writer's nominal model")
    parser.add_argument("--nominal", type=Path, required=True, help="port slacks as the writer times them")
    parser.add_argument("--environment", type=Path, required=True, help="port slacks as sign-off times them")
    parser.add_argument("--pins", type=Path, required=True, help="driver delays on the model's input pins")
    parser.add_argument("--late", type=Path, required=True)
    parser.add_argument("--early", type=Path, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell-liberty", required=True)
    parser.add_argument("--cell-revision", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--parasitics", required=True)
    args = parser.parse_args()

    factors, shifts, load, arrivals = fit_shifts(args.nominal, args.environment, args.pins)
    text = args.model.read_text()

    # Take the output pins' own capacitance out of the chip's load
    # The writer's clock-to-output tables already hold the port nets inside the block, and a timer adds an
    # output pin's capacitance to the load that it looks the table up at.
    text, outputs = re.subn(r'(pin\("[^"]+"\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*)[-0-9.eE+]+',
                            r"\g<1>0.0000", text)
    if outputs == 0:
        raise ValueError(f"no output pin with a capacitance in {args.model}")
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if library is None:
        raise ValueError(f"no library name in {args.model}")
    used = set()
    written = []
    for side, path, use in (("late", args.late, "setup and every other max-delay check"),
                            ("early", args.early, "hold and every other min-delay check")):
        model, side_used, scaled, counts = fitted_model(text, factors, shifts, side, load, arrivals)
        used |= side_used
        model = model.replace(library.group(0), f"library ({library.group(1)}_{side})", 1)
        note = [
            "/*",
            f" * Marmot-FBC {side} timing model at {args.corner}, functional mode.",
            f" * Read it as the corner's {'max' if side == 'late' else 'min'} library, for {use}.",
            " * Written by flow/views.tcl and scripts/timing_models.py from the final layout, the hand-off",
            f" * constraints marmot_fbc_func.sdc and the parasitics {args.parasitics}.",
            f" * Cells: {args.cell_liberty}, revision {args.cell_revision}.",
            *[f" * SRAM: {name}." for name in args.sram_liberty.split(",")],
            f" * The arcs carry the block's derates ({factors['early']} early, {factors['late']} late), so the",
            " * instance must not be derated again. They are fitted to the block's port slacks with the",
            " * specification's port driver and output load.",
            " */",
            "",
        ]
        written.append((path, "\n".join(note) + model))
        print(f"timing models: {path.name}: {counts['setup']} setup, {counts['hold']} hold, {counts['output']} "
              f"{side} output arcs, {counts['clock tree']} clock tree arcs, {outputs} output pins without "
              f"capacitance")
        if scaled:
            print(f"timing models: {len(scaled)} outputs have no timed path in the mode, and their {side} arcs "
                  f"are scaled by the derate: {', '.join(scaled)}")

    unused = sorted(f"{pin} {arc}" for pin, arcs in shifts.items() for arc in arcs if (pin, arc) not in used)
    if unused:
        raise ValueError(f"measured shifts with no arc in the model: {', '.join(unused[:10])}")
    for path, text in written:
        path.write_text(text)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"timing models: FAIL, {error}")
