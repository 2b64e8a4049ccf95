#!/usr/bin/env python3
"""Merge the clock tree's gate copies back into their gates, for the equivalence job.

usage: tools/merge_gate_copies.py LIBERTY NETLIST OUT [--report FILE] [--break-one]

The clock tree stage (flow/cts.tcl) puts a copy of a register-group clock gate beside each cluster of
up to 24 of its registers. A copy is an instance of the same cell, named after its gate with a suffix
_copyN, and its inputs (clock, enable, test enable) are the gate's. Two cells of one type whose inputs
carry the same functions give the same output, so the copy's output net may take the gate's output net
without changing any function. This script proves that precondition structurally, pin by pin: each input
of the copy and of its gate is traced back through buffers and inverters (cells of the library whose
only input is A and whose function is A or !(A)) to the net where the trace stops, and the two must stop
on the same net with the same count of inversions modulo two. Only then is the copy taken out and its
loads moved to the gate's output. A copy that fails the check stops the job with exit 1, and nothing is
written.

Where the two enables trace to different nets, as where timing repair has cloned the logic in front of one
of them, the enable is compared by function instead: the combinational cones of both nets are followed back
to registers and ports (at most 16 leaves and 64 cells), every cell is evaluated from its Liberty
function over all values of the leaves, and the two truth tables must be equal. Where the cones back to
registers and ports are too large, as for an enable that is the OR of many conditions, they are cut at the
nets that both of them reach: each cone stops at the first such net on every path, the cut nets join the
leaves as free inputs, and the truth tables over the leaves must again be equal. Two functions that are
equal over free cut nets are equal for every value that the logic behind the cut can give them, so the cut
can refuse equal enables but never accept different ones. A cone still too large to evaluate, or with a
cell input that the script does not read as a net (a constant, say), fails the check, as a different
function does.

--break-one rewires the first copy's enable to another gate's enable before the check, and
--break-function rewires a copy's enable to one input of its gate's enable cell, to show that the check
refuses such a netlist (the demonstrations of a bad input).
"""

import argparse
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(" + IDENT + r")?\s*\)")
COPY = re.compile(r"^(.*)_copy(\d+)$")
# Combinational cells of the library: output pin, input pins and Liberty function
LOGIC = {}
# Largest cone that the functional comparison evaluates
MAX_LEAVES = 16
MAX_CELLS = 64
GATE_INPUTS = ("CLK", "GATE", "SCE")
GATE_OUTPUT = "GCLK"


def plain(name):
    """An instance or net name without the escape of Verilog."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_library(path):
    """Cells whose only input is A with function A (buffers) or !(A) (inverters), and output pins."""
    text = open(path).read()
    passing = {}
    outputs = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk.split(")")[0].strip().strip('"')
        directions = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*\"?(\w+)\"?", chunk):
            directions[pin.group(1)] = pin.group(2)
        outs = [p for p, d in directions.items() if d == "output"]
        ins = [p for p, d in directions.items() if d == "input"]
        outputs[name] = set(outs)
        functions = re.findall(r"function\s*:\s*\"([^\"]*)\"", chunk)
        sequential = re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk) is not None
        if len(outs) == 1 and len(functions) == 1 and not sequential and not re.search(r"\b(IQ|IQN)\b", functions[0]):
            LOGIC[name] = (outs[0], ins, functions[0])
        if ins == ["A"] and len(outs) == 1 and len(functions) == 1:
            function = functions[0].replace(" ", "")
            if function == "A":
                passing[name] = (outs[0], 0)
            elif function in ("!(A)", "!A", "(!A)"):
                passing[name] = (outs[0], 1)
    if not passing:
        sys.exit(f"merge gate copies: no buffer or inverter found in {path}")
    return passing, outputs


def read_netlist(path):
    """The statements of the top module, and its instances with their pin connections."""
    text = open(path).read()
    statements = text.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {pin.group(1): (pin.group(2) or "").strip() for pin in PIN.finditer(match.group(3))}
        instances[plain(match.group(2))] = {"cell": match.group(1), "pins": pins, "index": index}
    if not instances:
        sys.exit(f"merge gate copies: no instance read from {path}")
    return statements, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--report")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--break-one", action="store_true")
    parser.add_argument("--break-function", action="store_true")
    args = parser.parse_args()

    passing, outputs = read_library(args.liberty)
    statements, instances = read_netlist(args.netlist)

    copies = []
    for name, inst in instances.items():
        match = COPY.match(name)
        if match and inst["cell"] == args.gate_cell:
            copies.append((name, match.group(1)))
    copies.sort()

    if args.break_one:
        if len(copies) < 1:
            print("merge gate copies: no copy to break")
            sys.exit(3)
        first_copy, first_gate = copies[0]
        others = [n for n, i in instances.items() if i["cell"] == args.gate_cell and n != first_gate
                  and not COPY.match(n) and i["pins"].get("GATE") != instances[first_gate]["pins"].get("GATE")]
        if not others:
            print("merge gate copies: no other gate to take an enable from")
            sys.exit(3)
        instances[first_copy]["pins"]["GATE"] = instances[others[0]]["pins"]["GATE"]
        print(f"merge gate copies: demonstration, {first_copy} takes the enable of {others[0]}")

    # Driver of every net: the instance and its output pin
    driver = {}
    for name, inst in instances.items():
        outs = outputs.get(inst["cell"])
        if outs is None:
            continue
        for pin, net in inst["pins"].items():
            if net and pin in outs:
                driver[net] = name

    def trace(net):
        """The net where a trace back through buffers and inverters stops, with the inversions mod 2."""
        parity = 0
        seen = set()
        while net in driver:
            inst = instances[driver[net]]
            through = passing.get(inst["cell"])
            if through is None or net in seen:
                break
            seen.add(net)
            parity ^= through[1]
            net = inst["pins"].get("A", "")
            if not net:
                break
        return net, parity

    def cone(net, cells, leaves, cut=frozenset(), root=True):
        """Collect the combinational cone of a net back to registers, ports and the cut; False where it cannot."""
        if net in cells or net in leaves:
            return True
        inst_name = driver.get(net)
        inst = instances.get(inst_name) if inst_name else None
        if inst is None or inst["cell"] not in LOGIC or (net in cut and not root):
            leaves.add(net)
            return len(leaves) <= MAX_LEAVES
        cells[net] = inst
        if len(cells) > MAX_CELLS:
            return False
        for pin in LOGIC[inst["cell"]][1]:
            source = inst["pins"].get(pin, "")
            if not source or not cone(source, cells, leaves, cut, False):
                return False
        return True

    def reach(net, limit=20000):
        """Every net of the combinational cone of a net, back to registers and ports; None if it is larger."""
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            inst_name = driver.get(current)
            inst = instances.get(inst_name) if inst_name else None
            if inst is None or inst["cell"] not in LOGIC:
                continue
            for pin in LOGIC[inst["cell"]][1]:
                source = inst["pins"].get(pin, "")
                if not source:
                    return None
                stack.append(source)
        return seen

    def evaluate(net, cells, values, width):
        """The truth table of a net over the leaves, as an integer of 2**leaves bits."""
        if net in values:
            return values[net]
        inst = cells[net]
        _, inputs, function = LOGIC[inst["cell"]]
        local = {pin: evaluate(inst["pins"][pin], cells, values, width) for pin in inputs}
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        mask = (1 << width) - 1
        result = eval(expression, {"__builtins__": {}}, local) & mask  # Liberty function of the cell
        values[net] = result
        return result

    def same_function(first, second):
        """Whether two nets compute the same function of the same registers, ports or shared nets."""
        cells, leaves = {}, set()
        if not cone(first, cells, leaves) or not cone(second, cells, leaves):
            # Cut both cones at the nets that both of them reach
            first_nets, second_nets = reach(first), reach(second)
            if first_nets is None or second_nets is None:
                return None
            cut = frozenset(first_nets & second_nets)
            cells, leaves = {}, set()
            if not cone(first, cells, leaves, cut) or not cone(second, cells, leaves, cut):
                return None
        ordered = sorted(leaves)
        width = 1 << len(ordered)
        full = (1 << width) - 1
        values = {}
        for index, leaf in enumerate(ordered):
            # Row r of the table has this leaf at bit 'index' of r: blocks of 2**index zeros, then ones
            half = 1 << index
            period = half << 1
            values[leaf] = (((1 << half) - 1) << half) * (full // ((1 << period) - 1))
        return evaluate(first, cells, values, width) == evaluate(second, cells, values, width)

    if args.break_function:
        # Give a copy one input of its gate's enable cell: the same registers, another function
        chosen = None
        for copy, gate in copies:
            enable = instances[gate]["pins"].get("GATE", "")
            name = driver.get(enable)
            inst = instances.get(name) if name else None
            if inst is None or inst["cell"] not in LOGIC or len(LOGIC[inst["cell"]][1]) < 2:
                continue
            source = inst["pins"].get(LOGIC[inst["cell"]][1][0], "")
            if source and same_function(source, enable) is not None:
                chosen = (copy, source)
                break
        if not chosen:
            print("merge gate copies: no gate with a small enable cone to break")
            sys.exit(3)
        instances[chosen[0]]["pins"]["GATE"] = chosen[1]
        print(f"merge gate copies: demonstration, {chosen[0]} takes {chosen[1]}, one input of its gate's enable cell")

    failures = []
    functional = 0
    renames = {}
    removed = set()
    lines = []
    for copy, gate in copies:
        if gate not in instances:
            failures.append(f"{copy}: no gate {gate}")
            continue
        if instances[gate]["cell"] != instances[copy]["cell"]:
            failures.append(f"{copy}: cell {instances[copy]['cell']}, its gate {instances[gate]['cell']}")
            continue
        for pin in GATE_INPUTS:
            mine = instances[copy]["pins"].get(pin, "")
            theirs = instances[gate]["pins"].get(pin, "")
            if not mine or not theirs:
                failures.append(f"{copy}: pin {pin} unconnected on the copy or its gate")
                continue
            if trace(mine) != trace(theirs):
                # Timing repair may clone the logic in front of an enable; compare the two cones' functions
                verdict = same_function(mine, theirs) if pin == "GATE" else False
                if verdict:
                    functional += 1
                    lines.append(f"{copy}: {pin} equals its gate's by the truth table of their cones")
                    continue
                reason = "cones too large or unreadable to compare" if verdict is None else "a different function"
                failures.append(f"{copy}: {pin} traces to {trace(mine)}, the gate's to {trace(theirs)}: {reason}")
        out_copy = instances[copy]["pins"].get(GATE_OUTPUT, "")
        out_gate = instances[gate]["pins"].get(GATE_OUTPUT, "")
        if not out_copy or not out_gate:
            failures.append(f"{copy}: {GATE_OUTPUT} unconnected on the copy or its gate")
            continue
        renames[out_copy] = out_gate
        removed.add(instances[copy]["index"])
        lines.append(f"{copy} -> {gate}: {out_copy} joins {out_gate}")

    if failures:
        for failure in failures[:20]:
            print(f"merge gate copies: FAIL {failure}")
        sys.exit(f"merge gate copies: {len(failures)} of {len(copies)} copies fail the input check")

    # Move the loads of each copy to its gate's output net
    pattern = re.compile(r"(\.[A-Za-z_][A-Za-z0-9_]*\s*\(\s*)(" + IDENT + r")(\s*\))")

    def rename(match):
        net = match.group(2).strip()
        return match.group(1) + (renames[net] + " " if net in renames else match.group(2)) + match.group(3)

    out = []
    for index, statement in enumerate(statements):
        if index in removed:
            continue
        if INSTANCE.match(statement):
            statement = pattern.sub(rename, statement)
        out.append(statement)
    with open(args.out, "w") as handle:
        handle.write(";".join(out))
    summary = (f"merge gate copies: {len(copies)} copies merged into {len({g for _, g in copies})} gates"
               f" ({functional} enables compared by function)")
    print(summary)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("# Gate copies merged for the equivalence job, written by tools/merge_gate_copies.py\n")
            handle.write(summary + "\n")
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
