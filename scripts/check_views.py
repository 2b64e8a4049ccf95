#!/usr/bin/env python3
"""Check of the hand-off views."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_views.tcl"
DESIGN = "marmot_fbc"
CORNERS = {"slow": ("slow_1p08V_125C", "max"), "fast": ("fast_1p32V_m40C", "min")}
MODES = ("func", "shift")
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTION_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
GRID = 0.0015

# Ports left out of the slack comparison
# The block bounds rst_n by set_max_delay -ignore_clock_latency to its synchronizer, which the model
# writer turns into a setup arc to clk_fast. rst_n is asynchronous at the chip.
UNTIMED = {"rst_n"}


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, part, message):
        self.failures.append(f"{part}: {message}")
        print(f"FAIL {part}: {message}", flush=True)

    def passed(self, part, message):
        print(f"pass {part}: {message}", flush=True)


def run_session(command, step, log, **env):
    """Run one session of check_views.tcl; a crash or a missing result fails."""
    full = dict(os.environ, CHECK_STEP=step, **{key: str(value) for key, value in env.items()})
    print(f"check views: {step} session, log {log}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(shlex.split(command) + [str(SCRIPT)], env=full, stdout=out,
                                stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    done = f"check views: {step} done" in text
    if result.returncode != 0 or not done:
        raise RuntimeError(f"{step} session ended with exit {result.returncode} without finishing, see {log}")
    if not Path(env["OUT"]).is_file():
        raise RuntimeError(f"{step} session wrote no {env['OUT']}")
    return text


# Final layout and netlist

def read_def_pins(path):
    """Die box and pins of the final DEF: {name: (direction, use, layer, x0, y0, x1, y1)} in um."""
    units = None
    die = None
    pins = {}
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise RuntimeError(f"die area is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("PINS"):
                break
        block = []
        for line in source:
            if line.startswith("END PINS"):
                break
            block.append(line)
    if units is None or die is None or not block:
        raise RuntimeError(f"no units, die area or pins in {path}")
    die = [value / units for value in die]
    for entry in "".join(block).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        shapes = []
        if place and place.group(3) != "N":
            raise RuntimeError(f"pin {name.group(1)} is placed {place.group(3)}, which the check does not read")
        offset = (int(place.group(1)), int(place.group(2))) if place else (0, 0)
        for layer, x0, y0, x1, y1 in layers:
            shapes.append((layer, (int(x0) + offset[0]) / units - die[0], (int(y0) + offset[1]) / units - die[1],
                           (int(x1) + offset[0]) / units - die[0], (int(y1) + offset[1]) / units - die[1]))
        pins.setdefault(name.group(1), {"direction": direction.group(1) if direction else "",
                                        "use": use.group(1) if use else "SIGNAL", "shapes": []})
        pins[name.group(1)]["shapes"].extend(shapes)
    return (die[2] - die[0], die[3] - die[1]), (die[0], die[1]), pins


def read_netlist_ports(path):
    """Ports of the top module: [(direction, msb, lsb, name)], msb None for a scalar."""
    ports = []
    inside = False
    with open(path) as source:
        for line in source:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if match:
                for name in match.group(4).split(","):
                    msb = int(match.group(2)) if match.group(2) else None
                    lsb = int(match.group(3)) if match.group(3) else None
                    ports.append((match.group(1), msb, lsb, name.strip()))
            elif re.match(r"\s*(wire|endmodule|[A-Za-z_\\][^\s]*\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        raise RuntimeError(f"no ports of {DESIGN} in {path}")
    return ports


def port_bits(ports):
    bits = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# Abstract

def side_of(box, size):
    layer, x0, y0, x1, y1 = box
    width, height = size
    sides = []
    if abs(x0) < GRID:
        sides.append("west")
    if abs(x1 - width) < GRID:
        sides.append("east")
    if abs(y0) < GRID:
        sides.append("south")
    if abs(y1 - height) < GRID:
        sides.append("north")
    return sides


def check_lef(check, args, work):
    part = "lef"
    report = work / "lef.tsv"
    run_session(args.router, "lef", work / "lef.log", LEF=args.views / f"{DESIGN}.lef", OUT=report)
    size = None
    kind = None
    pins = {}
    obstructions = {}
    for line in report.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "class":
            kind = fields[1]
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            entry = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            entry["shapes"].append((layer, *map(float, fields[5:9])))
        elif fields[0] == "obs":
            obstructions.setdefault(fields[1], []).append(tuple(map(float, fields[2:6])))
        else:
            raise RuntimeError(f"unread line in {report}: {line}")
    if size is None:
        raise RuntimeError(f"no size in {report}")

    die, origin, def_pins = read_def_pins(args.layout_def)
    netlist = port_bits(read_netlist_ports(args.views / f"{DESIGN}.v"))
    if abs(size[0] - die[0]) > GRID or abs(size[1] - die[1]) > GRID:
        check.fail(part, f"size {size[0]:.3f} x {size[1]:.3f} um, the die is {die[0]:.3f} x {die[1]:.3f} um")
    else:
        check.passed(part, f"size {size[0]:.3f} x {size[1]:.3f} um equals the die")
    if kind != "BLOCK":
        check.fail(part, f"macro class {kind}, not BLOCK")

    # The GDS keeps the layout's coordinates, so FOREIGN must carry the die's corner in them
    foreign = re.search(rf"^\s*FOREIGN\s+{DESIGN}\s+(\S+)\s+(\S+)\s*;", (args.views / f"{DESIGN}.lef").read_text(), re.M)
    if not foreign:
        check.fail(part, "no FOREIGN statement with an offset")
    elif abs(float(foreign.group(1)) - origin[0]) > GRID or abs(float(foreign.group(2)) - origin[1]) > GRID:
        check.fail(part, f"FOREIGN point {foreign.group(1)} {foreign.group(2)}, the die starts at "
                         f"{origin[0]:.3f} {origin[1]:.3f} um in the layout's coordinates")
    else:
        check.passed(part, f"FOREIGN point {foreign.group(1)} {foreign.group(2)} um is the die's corner in the "
                           f"layout's coordinates")

    # Signal pins against the floorplan
    moved = 0
    for name in sorted(netlist):
        if name not in def_pins:
            check.fail(part, f"netlist port {name} has no pin in the final DEF")
            moved += 1
            continue
        if name not in pins:
            check.fail(part, f"netlist port {name} has no pin in the LEF")
            moved += 1
            continue
        wanted = def_pins[name]["shapes"]
        have = pins[name]["shapes"]
        wanted_places = sorted((box[0], *side_of(box, die)) for box in wanted)
        have_places = sorted((box[0], *side_of(box, size)) for box in have)
        if wanted_places != have_places:
            check.fail(part, f"{name} is on {have_places} in the LEF and on {wanted_places} in the final DEF")
            moved += 1
            continue
        far = [(a, b) for a, b in zip(sorted(have), sorted(wanted))
               if a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > GRID]
        if far or len(have) != len(wanted):
            check.fail(part, f"{name} shapes differ: LEF {sorted(have)}, final DEF {sorted(wanted)}")
            moved += 1
    for name in sorted(set(pins) - set(netlist) - {"VDD", "VSS"}):
        check.fail(part, f"LEF pin {name} is no port of the netlist")
        moved += 1
    if moved == 0:
        sides = {}
        for name in netlist:
            for box in pins[name]["shapes"]:
                key = (side_of(box, size)[0] if side_of(box, size) else "inside", box[0])
                sides[key] = sides.get(key, 0) + 1
        summary = ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(sides.items()))
        check.passed(part, f"{len(netlist)} netlist ports on the side, layer and place of the final DEF ({summary})")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            check.fail(part, f"no {name} pin")
            continue
        layers = {box[0] for box in pins[name]["shapes"]}
        if layers != {SUPPLY_LAYER} or pins[name]["use"] != use:
            check.fail(part, f"{name} is {pins[name]['use']} on {sorted(layers)}, not {use} on {SUPPLY_LAYER}")
            continue
        wanted = len([box for box in def_pins.get(name, {"shapes": []})["shapes"] if box[0] == SUPPLY_LAYER])
        count = len(pins[name]["shapes"])
        if count != wanted:
            check.fail(part, f"{name} has {count} {SUPPLY_LAYER} shapes, the final DEF {wanted}")
        else:
            check.passed(part, f"{name} is {use} on {count} {SUPPLY_LAYER} straps")

    # Obstructions over every signal layer
    for layer in OBSTRUCTION_LAYERS:
        boxes = obstructions.get(layer, [])
        if not boxes:
            check.fail(part, f"no obstruction on {layer}")
            continue
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        share = area / (size[0] * size[1])
        if share < 0.9:
            check.fail(part, f"obstructions cover {100 * share:.1f}% of {layer}")
        else:
            check.passed(part, f"obstructions cover {100 * share:.1f}% of {layer}")


# Constraints

def check_sdc(check, args, work):
    part = "sdc"
    for mode in MODES:
        path = args.views / f"{DESIGN}_{mode}.sdc"
        text = path.read_text()
        commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
        outside = [line for line in commands
                   if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/|\[file\b", line)
                   or re.search(r"\$[A-Za-z_:]", re.sub(r"\{[^}]*\}", "", line))]
        for line in outside:
            check.fail(part, f"{path.name} reads outside itself: {line.strip()}")
        exceptions = 0
        lines = text.splitlines()
        for index, line in enumerate(lines):
            if re.match(r"\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis"
                        r"|set_disable_timing|set_clock_groups)\b", line):
                exceptions += 1
                above = lines[index - 1].strip() if index > 0 else ""
                below = lines[index + 1].strip() if index + 1 < len(lines) else ""
                group = [lines[back].strip() for back in range(index - 1, -1, -1)]
                commented = above.startswith("#") or below.startswith("#")
                if not commented:
                    for earlier in group:
                        if not earlier:
                            break
                        if earlier.startswith("#"):
                            commented = True
                            break
                if not commented:
                    check.fail(part, f"{path.name}: exception without a comment: {line.strip()}")
        report = work / f"sdc_{mode}.tsv"
        log = run_session(args.timer, "sdc", work / f"sdc_{mode}.log", SDC=path, OUT=report,
                          NETLIST=args.views / f"{DESIGN}.v")
        complaints = [line for line in log.splitlines()
                      if re.search(r"\[(WARNING|ERROR) (STA|ORD|ODB)-\d+\]|^Error", line)
                      and "STA-1010" not in line]
        for line in complaints:
            check.fail(part, f"{path.name} on the final netlist: {line.strip()}")
        missing = 0
        looked = None
        for line in report.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "object" and fields[3] == "0":
                check.fail(part, f"{path.name} names a missing {fields[1][:-1]} {fields[2]}")
                missing += 1
            elif fields[0] == "looked":
                looked = int(fields[1])
        if looked is None:
            raise RuntimeError(f"no object count in {report}")
        if not outside and not complaints and missing == 0:
            check.passed(part, f"{path.name} reads cleanly on the final netlist, {looked} names found, "
                               f"{exceptions} exceptions, each with its comment")


# Timing models

def read_slacks(path):
    """{kind: {port: (direction, setup, hold)}} and {kind: {clock: (pin, early, late)}}."""
    slacks = {}
    references = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            kind, name, direction, setup, hold = fields[1:6]
            slacks.setdefault(kind, {})[name] = (direction, None if setup == "-" else float(setup),
                                                 None if hold == "-" else float(hold))
        elif fields[0] == "mean":
            references.setdefault("mean", {})[fields[2]] = float(fields[3])
        elif fields[0] == "reference":
            references.setdefault(fields[1], {})[fields[2]] = (fields[3], float(fields[4]), float(fields[5]))
        else:
            raise RuntimeError(f"unread line in {path}: {line}")
    return slacks, references


def write_wrapper(ports, path):
    lines = [f"module {DESIGN}_chip ({', '.join(name for _, _, _, name in ports)});"]
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, _, name in ports)
    lines.append(f"  {DESIGN} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def sdc_commands(text):
    """Commands of an SDC, continuation lines joined, comments left out."""
    commands = []
    pending = ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        commands.append(pending + line.strip())
        pending = ""
    return commands


def write_wrapper_sdc(handoff, driver, references, derate_instance, path):
    """The hand-off budgets around one instance, counted from the block's clock pin.

    The chip's derates apply to all but the instance, whose models carry the block's own, unless
    derate_instance asks for them on the instance too.
    """
    port_clocks = set()
    lines = [driver]
    for command in sdc_commands(handoff.read_text()):
        word = command.split()[0]
        if word == "create_clock":
            if "[get_ports" in command:
                port_clocks.add(re.search(r"-name\s+(\S+)", command).group(1))
                lines.append(command)
        elif word == "set_clock_uncertainty":
            if re.search(r"\[get_clocks\s+(\S+)\]", command).group(1) in port_clocks:
                lines.append(command)
        elif word in ("set_case_analysis", "set_load", "set_propagated_clock"):
            lines.append(command)
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.match(r"(set_\w+_delay)\s+-(max|min)\s+(\S+)\s+-clock\s+(\S+)\s+-reference_pin\s+"
                             r"\[get_pins\s+\{[^}]*\}\]\s+(.*)$", command)
            if not match:
                raise RuntimeError(f"unread port budget: {command}")
            kind, side, value, clock, ports = match.groups()
            if clock not in references:
                raise RuntimeError(f"no reference arrival for {clock}")
            # A reference pin moves a budget by its late arrival for -max and its early one for -min
            _, early, late = references[clock]
            arrival = late if side == "max" else early
            delay = float(value) - arrival if kind == "set_output_delay" else float(value) + arrival
            lines.append(f"{kind} -{side} {delay:.4f} -clock {clock} {ports}")
        elif word in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            if "[get_ports" in command and not re.search(r"\[get_(clocks|pins|cells|nets)", command):
                lines.append(command)
        elif word == "set_timing_derate":
            lines.append(command)
            match = re.match(r"set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+\S+$", command)
            if not match:
                raise RuntimeError(f"unread derate: {command}")
            if match.group(2) == "cell_delay" and not derate_instance:
                lines.append(f"set_timing_derate -{match.group(1)} -cell_delay 1.0 [get_cells u_block]")
        elif word in ("create_generated_clock", "set_max_fanout"):
            continue
        else:
            raise RuntimeError(f"the wrapper does not take: {command}")
    path.write_text("\n".join(lines) + "\n")


def check_timing(check, args, work):
    part = "liberty"
    ports = read_netlist_ports(args.views / f"{DESIGN}.v")
    wrapper = work / f"{DESIGN}_chip.v"
    write_wrapper(ports, wrapper)
    driver = [line.strip() for line in (ROOT / "constraints" / "common.tcl").read_text().splitlines()
              if line.strip().startswith("set_driving_cell")]
    if len(driver) != 1:
        raise RuntimeError("constraints/common.tcl holds no single set_driving_cell line")
    for corner in args.corners:
        name, rc = CORNERS[corner]
        late_model = args.views / f"{DESIGN}_{name}_late.lib"
        early_model = args.views / f"{DESIGN}_{name}_early.lib"
        flat = work / f"flat_{corner}.tsv"
        run_session(args.timer, "flat", work / f"flat_{corner}.log", CORNER=corner, OUT=flat,
                    SDC=ROOT / "constraints" / "func.sdc", SPEF=args.views / f"{DESIGN}_{rc}.spef",
                    NETLIST=args.views / f"{DESIGN}.v")
        flat_slacks, references = read_slacks(flat)
        for clock, (pin, early, late) in sorted(references["derated"].items()):
            print(f"check views: {corner} {clock} mean arrival at the registers {references['mean'][clock]:.3f} ns, "
                  f"reference {pin}, arrival {early:.3f} / {late:.3f} ns", flush=True)

        # A model may read at most the optimism bound more slack than the flat block, and the pessimism bound less
        window = (-args.pessimism, args.optimism)
        budgets = work / f"chip_{corner}.sdc"
        write_wrapper_sdc(args.views / f"{DESIGN}_func.sdc", driver[0], references["derated"], args.derate_instance,
                          budgets)
        result = work / f"model_{corner}.tsv"
        run_session(args.timer, "model", work / f"model_{corner}.log", CORNER=corner, MODEL_LATE=late_model,
                    MODEL_EARLY=early_model, LEF=args.views / f"{DESIGN}.lef", WRAPPER=wrapper, SDC=budgets, OUT=result,
                    KIND="derated")
        model_slacks, _ = read_slacks(result)
        compare(check, part, corner, f"{late_model.name} and {early_model.name}", flat_slacks["derated"],
                model_slacks["derated"], window)


def compare(check, part, label, model_name, flat_slacks, model_slacks, window):
    worst = {}
    extremes = []
    compared = 0
    before = len(check.failures)
    for port in sorted(flat_slacks):
        direction, *flat_pair = flat_slacks[port]
        model_pair = model_slacks.get(port, (direction, None, None))[1:]
        for side, flat_value, model_value in zip(("setup", "hold"), flat_pair, model_pair):
            if (flat_value is None and model_value is None) or port in UNTIMED:
                continue
            if flat_value is None or model_value is None:
                check.fail(part, f"{label} {port} {side}: flat {flat_value}, model {model_value}")
                continue
            compared += 1
            difference = model_value - flat_value
            extremes.append((difference, side, port))
            group = re.sub(r"\[\d+\]$", "", port)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, side, port, flat_value, model_value)
            if not window[0] <= difference <= window[1]:
                check.fail(part, f"{label} {port} {side}: model {model_value:+.3f} ns, flat {flat_value:+.3f} ns, "
                                 f"{difference:+.3f} outside {window[0]:+.3f} to {window[1]:+.3f}")
    if compared == 0:
        check.fail(part, f"{label}: no port slack compared")
        return
    for group, (difference, side, port, flat_value, model_value) in sorted(worst.items()):
        print(f"check views: {label} {group:14s} worst {side} difference {difference:+.4f} ns at {port} "
              f"(model {model_value:+.3f}, flat {flat_value:+.3f})", flush=True)
    optimism = max(extremes)
    pessimism = min(extremes)
    summary = (f"{label} {model_name}: {compared} port slacks compared, model minus flat from "
               f"{pessimism[0]:+.4f} ns ({pessimism[1]} of {pessimism[2]}) to {optimism[0]:+.4f} ns "
               f"({optimism[1]} of {optimism[2]})")
    print(f"check views: {summary}", flush=True)
    if len(check.failures) == before:
        check.passed(part, f"{summary}, within {window[0]:+.3f} to {window[1]:+.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--layout-def", type=Path, required=True)
    parser.add_argument("--router", required=True, help="command that runs a Tcl script with the router")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script with OpenROAD")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--only", default="files,lef,sdc,liberty")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--optimism", type=float, default=0.010,
                        help="ns that a model port slack may read above the flat block's")
    parser.add_argument("--pessimism", type=float, default=0.010,
                        help="ns that a model port slack may read below the flat block's")
    parser.add_argument("--derate-instance", action="store_true",
                        help="derate the model instance like any cell, as the models of release 1.0 were used")
    args = parser.parse_args()
    args.corners = [corner for corner in args.corners.split(",") if corner]
    parts = set(args.only.split(","))
    args.out.mkdir(parents=True, exist_ok=True)
    check = Check()
    print(f"check views: {args.views}", flush=True)

    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_max.spef", f"{DESIGN}_min.spef"]
    expected += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    expected += [f"{DESIGN}_{CORNERS[corner][0]}_{side}.lib" for corner in CORNERS for side in ("late", "early")]
    if "files" in parts:
        missing = [name for name in expected if not (args.views / name).is_file() or
                   (args.views / name).stat().st_size == 0]
        for name in missing:
            check.fail("files", f"no {name}")
        if not missing:
            check.passed("files", f"{len(expected)} views present")

    steps = [("lef", check_lef), ("sdc", check_sdc), ("liberty", check_timing)]
    for name, step in steps:
        if name not in parts:
            continue
        try:
            step(check, args, args.out)
        except (RuntimeError, OSError, ValueError, AttributeError) as error:
            check.fail(name, f"could not run: {error}")

    if check.failures:
        print(f"check views: FAIL, {len(check.failures)} failures", flush=True)
        sys.exit(1)
    print("check views: PASS", flush=True)


if __name__ == "__main__":
    main()
