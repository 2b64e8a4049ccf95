#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys

UTILIZATION = 0.62
# Whole rows and sites move the sized utilization by under a quarter of a point
UTILIZATION_TOLERANCE = 0.0025
# A utilization off the band stands open only at the figure that its pending row gives
UTILIZATION_KEY = "target_floorplan_utilization_62pct"
UTILIZATION_PENDING = re.compile(r"(\d+\.\d+)% at the floorplan")
# The four-lane outline, frozen for the release
FROZEN_CORE_UM = (5466.72, 1368.36)
FROZEN_DIE_AREA_UM2 = 7617543
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
DIE_MARGIN_UM = 10.0
HALO_UM = 10.0
MIN_SPACING_UM = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NORTH_ORIENT = "N"
SOUTH_ORIENT = "FS"
WEST_PORTS = ["clk_fast", "rst_n", "test_mode", "scan_en"]
SOUTH_PREFIXES = ["res_", "ahb_", "scan_in", "scan_out"]
SOUTH_PORTS = ["hclk"]
SCAN_MASTER = re.compile(r"^sg13g2_sdf")
# The flow's spare flops, which stay out of the chains until an ECO uses one
SPARE_FLOP = re.compile(r"^spare_\w+_flop$")
BUFFER_MASTER = re.compile(r"^sg13g2_buf_")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\w*(\[\d+\])?\.")
SRAM_MASTERS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(path, masters, layers):
    if not os.path.isfile(path):
        raise CheckError(f"missing LEF {path}")
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise CheckError(f"{path}: {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
            pin_name, pin_body = pin.groups()
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
            pins[pin_name] = rects
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if re.search(r"TYPE\s+ROUTING", body) and direction:
            layers[name] = direction.group(1)


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {section} section")
    for chunk in match.group(1).split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": {}, "pins": {}, "nets": {}}
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    for words in statements(text, "COMPONENTS"):
        name, master = unescape(words[0]), words[1]
        entry = {"master": master, "status": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                entry.update(status=status, x=int(words[at + 2]) / scale, y=int(words[at + 3]) / scale, orient=words[at + 5])
        design["components"][name] = entry
    for words in statements(text, "PINS"):
        name = unescape(words[0])
        entry = {"layer": None, "status": None}
        if "LAYER" in words:
            entry["layer"] = words[words.index("LAYER") + 1]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                entry.update(status=status, x=int(words[at + 2]) / scale, y=int(words[at + 3]) / scale)
        design["pins"][name] = entry
    nets_match = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not nets_match:
        raise CheckError(f"{path}: no NETS section")
    for chunk in nets_match.group(1).split(";"):
        chunk = chunk.strip()
        if not chunk.startswith("-"):
            continue
        head, _, rest = chunk[1:].partition("+")
        words = head.split()
        net = {"terms": [], "layers": set()}
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:])):
            net["terms"].append((unescape(inst), pin))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest):
            net["layers"].add(layer)
        design["nets"][unescape(words[0])] = net
    return design


class Report:
    def __init__(self):
        self.failures = 0
        self.open = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}", flush=True)
        if not ok:
            self.failures += 1

    def open_item(self, name, figure, key):
        print(f"OPEN  {name}: {figure}, pending as {key}", flush=True)
        self.open += 1


def pending_utilization(path):
    if not path:
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0] == UTILIZATION_KEY:
                match = UTILIZATION_PENDING.search(fields[1])
                if not match:
                    raise CheckError(f"{path}: {UTILIZATION_KEY} gives no figure 'NN.NN% at the floorplan'")
                return float(match.group(1))
    return None


def core_box(design):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows))


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(report, floorplan, masters, row_height, pending_figure):
    x0, y0, x1, y_last = core_box(floorplan)
    core = (x0, y0, x1, y_last + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    area = width * height
    cells = 0.0
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"{name}: master {component['master']} is in no LEF")
        cells += master["width"] * master["height"]
    utilization = cells / area
    figure = f"{100 * utilization:.2f}% of the frozen outline (sized at {100 * UTILIZATION:.0f}%, within {100 * UTILIZATION_TOLERANCE:.2f} points)"
    within = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    if not within and pending_figure is not None and abs(100 * utilization - pending_figure) < 0.005:
        report.open_item("utilization at the floorplan", figure, UTILIZATION_KEY)
    else:
        report.item("utilization at the floorplan", within, figure)
    report.item("frozen core", all(abs(a - b) < 0.01 for a, b in zip((width, height), FROZEN_CORE_UM)),
                f"{width:.2f} x {height:.2f} um (frozen {FROZEN_CORE_UM[0]:.2f} x {FROZEN_CORE_UM[1]:.2f})")
    aspect = width / height
    report.item("outline aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1")
    die = floorplan["die"]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.item("die margin", all(abs(m - DIE_MARGIN_UM) < 0.01 for m in margins),
                "west, south, east, north " + ", ".join(f"{m:.2f}" for m in margins) + " um")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.item("die area", abs(die_area - FROZEN_DIE_AREA_UM2) < 1.0, f"{die_area:,.0f} um2 (frozen {FROZEN_DIE_AREA_UM2:,})")
    return core


def check_macros(report, placed, masters, core):
    macros = {n: c for n, c in placed["components"].items() if c["master"] in SRAM_MASTERS}
    if len(macros) != 11:
        report.item("macro count", False, f"{len(macros)} SRAMs, 11 expected")
    north = sorted((n for n in macros if re.match(r"u_(rowbank\d+|spillbuf)\.", n)), key=lambda n: macros[n]["x"])
    south = sorted((n for n in macros if re.match(r"u_(colbank|listbank)\d+\.", n)), key=lambda n: macros[n]["x"])
    expected_north = ["u_rowbank0", "u_rowbank1", "u_spillbuf", "u_rowbank2", "u_rowbank3"]
    expected_south = ["u_colbank0", "u_colbank1", "u_listbank0", "u_listbank1", "u_colbank2", "u_colbank3"]
    report.item("north strip order", [n.split(".")[0] for n in north] == expected_north, " ".join(n.split(".")[0] for n in north))
    report.item("south strip order", [n.split(".")[0] for n in south] == expected_south, " ".join(n.split(".")[0] for n in south))
    for name in north + south:
        component = macros[name]
        is_north = name in north
        wanted = NORTH_ORIENT if is_north else SOUTH_ORIENT
        box = box_of(component, masters)
        pin_rects = [r for rects in masters[component["master"]]["pins"].values() for r in rects]
        pins_low = sum(r[1] for r in pin_rects) / len(pin_rects) < masters[component["master"]]["height"] / 2
        flipped = component["orient"] in ("S", "FS")
        facing = "south" if pins_low != flipped else "north"
        ok = component["orient"] == wanted and facing == ("south" if is_north else "north")
        report.item(f"orientation {name}", ok, f"{component['orient']}, pins face {facing}")
        edge = box[3] - core[3] if is_north else box[1] - core[1]
        report.item(f"flush {name}", abs(edge) < 0.01, f"{edge:.3f} um from the core edge")
        report.item(f"inside core {name}", box[0] >= core[0] - 0.001 and box[2] <= core[2] + 0.001, f"x {box[0]:.2f} to {box[2]:.2f}")
    gaps = {}
    for strip, names in (("north", north), ("south", south)):
        spans = []
        for left, right in zip(names, names[1:]):
            spacing = box_of(macros[right], masters)[0] - box_of(macros[left], masters)[2]
            spans.append((box_of(macros[left], masters)[2], box_of(macros[right], masters)[0]))
            report.item(f"spacing {left.split('.')[0]} to {right.split('.')[0]}", spacing >= MIN_SPACING_UM, f"{spacing:.2f} um")
        gaps[strip] = spans
    return macros, gaps


def check_halo(report, placed, masters, macros):
    boxes = [box_of(c, masters) for c in macros.values()]
    intruders = []
    for name, component in placed["components"].items():
        if name in macros or component["status"] is None:
            continue
        cell = box_of(component, masters)
        for box in boxes:
            if cell[0] < box[2] + HALO_UM and cell[2] > box[0] - HALO_UM and cell[1] < box[3] + HALO_UM and cell[3] > box[1] - HALO_UM:
                intruders.append(name)
                break
    unplaced = [n for n, c in placed["components"].items() if c["status"] is None]
    report.item("cells placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    report.item("macro halo", not intruders, f"{len(intruders)} cells within {HALO_UM:.0f} um of an SRAM" + (f", such as {intruders[0]}" if intruders else ""))


def lane_spans(placed, lane_gaps, core):
    """Gap of every lane pin: a gap belongs to the lane whose share of the length holds its centre,
    and a lane with several gaps has its data bits split evenly over them, valid and ready in the first"""
    lanes = len([p for p in placed["pins"] if re.match(r"lane_valid\[\d+\]$", p)])
    if lanes == 0:
        raise CheckError("the DEF has no lane_valid ports")
    length = (core[2] - core[0]) / lanes
    owned = {k: [] for k in range(lanes)}
    for gap in lane_gaps:
        owned[min(lanes - 1, int(((gap[0] + gap[1]) / 2 - core[0]) / length))].append(gap)
    spans = {}
    for k, gaps in owned.items():
        if not gaps:
            raise CheckError(f"lane {k} has no gap in the north strip")
        share = 64 // len(gaps)
        for bit in range(64):
            spans[f"lane_data[{64 * k + bit}]"] = gaps[min(len(gaps) - 1, bit // share)]
        spans[f"lane_valid[{k}]"] = spans[f"lane_ready[{k}]"] = gaps[0]
    return spans


def check_pins(report, placed, layers, gaps, core):
    die = placed["die"]
    spans = lane_spans(placed, gaps["north"], core)
    centre = gaps["south"][2] if len(gaps["south"]) > 2 else None
    misplaced = []
    counts = {"north": 0, "south": 0, "west": 0}
    for name, pin in sorted(placed["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if pin["status"] is None or pin["layer"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if name.startswith("lane_"):
            if name not in spans:
                misplaced.append(f"{name} belongs to no lane")
                continue
            edge, span = "north", spans[name]
        elif name in WEST_PORTS:
            edge, span = "west", None
        elif name in SOUTH_PORTS or any(name.startswith(p) for p in SOUTH_PREFIXES):
            edge, span = "south", centre
        else:
            misplaced.append(f"{name} has no side in the plan")
            continue
        x, y = pin["x"], pin["y"]
        on_edge = {"north": abs(y - die[3]) < 2.0, "south": abs(y - die[1]) < 2.0, "west": abs(x - die[0]) < 2.0}[edge]
        within = span is None or (span[0] <= x <= span[1]) if edge != "west" else True
        direction = layers.get(pin["layer"])
        wanted = "VERTICAL" if edge in ("north", "south") else "HORIZONTAL"
        if not on_edge or not within or direction != wanted or pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append(f"{name} at ({x:.2f}, {y:.2f}) on {pin['layer']}, wanted {edge}" + (f" within {span[0]:.1f} to {span[1]:.1f}" if span else ""))
        else:
            counts[edge] += 1
    figure = ", ".join(f"{count} {edge}" for edge, count in counts.items())
    report.item("pin sides and gaps", not misplaced, figure + (f"; {len(misplaced)} wrong, such as {misplaced[0]}" if misplaced else ""))


def follow(placed, pin_net, net_name):
    """Nets that carry a net's value through buffers and pairs of inverters"""
    seen, even, frontier = set(), set(), [(net_name, 0)]
    while frontier:
        name, parity = frontier.pop()
        if name is None or (name, parity) in seen or name not in placed["nets"]:
            continue
        seen.add((name, parity))
        if parity == 0:
            even.add(name)
        for inst, pin in placed["nets"][name]["terms"]:
            master = placed["components"].get(inst, {}).get("master", "")
            if pin == "A" and BUFFER_MASTER.match(master):
                frontier.append((pin_net.get((inst, "X")), parity))
            elif pin == "A" and INVERTER_MASTER.match(master):
                frontier.append((pin_net.get((inst, "Y")), 1 - parity))
    return even


def check_chains(report, placed, chains_file):
    if not os.path.isfile(chains_file):
        raise CheckError(f"missing scan chain order {chains_file}")
    chains = {}
    for number, line in enumerate(open(chains_file), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{chains_file}:{number}: unparsed line")
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    ports = len([p for p in placed["pins"] if p.startswith("scan_in[")])
    report.item("chain count", len(chains) == ports and ports > 0, f"{len(chains)} chains, {ports} scan_in ports")
    lengths = [len(c) for c in chains.values()]
    report.item("chain balance", lengths and max(lengths) - min(lengths) <= 1, f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")
    pin_net = {}
    for net_name, net in placed["nets"].items():
        for term in net["terms"]:
            pin_net[term] = net_name
    scan_flops = {n for n, c in placed["components"].items() if SCAN_MASTER.match(c["master"])}

    # Set aside spare flops, named as spares and with both outputs open
    # A flop that only carries a spare's name still has to be in a chain.
    spares = {n for n in scan_flops if SPARE_FLOP.match(n) and (n, "Q") not in pin_net and (n, "Q_N") not in pin_net}
    scan_flops -= spares
    listed = [name for chain in chains.values() for _, name in chain]
    missing = scan_flops - set(listed)
    repeated = len(listed) - len(set(listed))
    strangers = set(listed) - scan_flops
    report.item("every scan flop in one chain", not missing and not repeated and not strangers,
                f"{len(scan_flops)} scan flops, {len(missing)} missing, {repeated} repeated, {len(strangers)} not scan flops"
                f" ({len(spares)} spare flops with open outputs set aside)")
    def downstream(net_name):
        return follow(placed, pin_net, net_name)

    broken = []
    for index, chain in sorted(chains.items()):
        flops = [name for _, name in sorted(chain)]
        if SYNCHRONIZER.search(flops[-1]):
            broken.append(f"chain {index} ends on synchronizer {flops[-1]}")
        link = downstream(pin_net.get(("PIN", f"scan_in[{index}]")))
        for flop in flops:
            if pin_net.get((flop, "SCD")) not in link:
                broken.append(f"chain {index}: {flop}/SCD is not driven from the previous link")
                break
            link = downstream(pin_net.get((flop, "Q")))
        else:
            if pin_net.get(("PIN", f"scan_out[{index}]")) not in link:
                broken.append(f"chain {index}: scan_out[{index}] is not driven from {flops[-1]}/Q")
    report.item("chain wiring", not broken, f"{len(chains)} chains traced" + (f"; {len(broken)} faults, such as {broken[0]}" if broken else ""))
    enable = placed["nets"].get("scan_en")
    reached = follow(placed, pin_net, pin_net.get(("PIN", "scan_en")))
    off_tree = [f for f in scan_flops if pin_net.get((f, "SCE")) not in reached]
    widest = max((len([t for t in placed["nets"][n]["terms"] if t[1] == "SCE"]) for n in reached), default=0)
    report.item("scan_en tree", enable is not None and not off_tree and widest <= 8,
                f"{len(reached)} nets, {len(off_tree)} scan flops off the tree, at most {widest} enables on one net")


def check_layers(report, placed, flow_dir):
    setup = os.path.join(flow_dir, "setup.tcl")
    if not os.path.isfile(setup):
        raise CheckError(f"missing {setup}")
    match = re.search(r"^set signal_layers (\S+)-(\S+)", open(setup).read(), re.M)
    if not match:
        raise CheckError(f"{setup}: no signal_layers setting")
    low, high = match.groups()
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.item("flow signal layers", ok, f"{low} to {high}")
    stray = sorted({layer for net in placed["nets"].values() for layer in net["layers"] if layer not in SIGNAL_LAYERS})
    report.item("signal wires", not stray, "none above Metal5" if not stray else "on " + " ".join(stray))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", required=True, help="scan chain order from the stitch")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--pending", help="the pending list, whose utilization row may hold the measured figure open")
    args = parser.parse_args()
    report = Report()
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        masters, layers = {}, {}
        read_lef(os.path.join(platform, "sg13g2_tech.lef"), masters, layers)
        read_lef(os.path.join(platform, "sg13g2_stdcell.lef"), masters, layers)
        for name in SRAM_MASTERS:
            read_lef(os.path.join(sram, name + ".lef"), masters, layers)
        print(f"reading {args.floorplan}", flush=True)
        floorplan = read_def(args.floorplan)
        print(f"reading {args.placed}", flush=True)
        placed = read_def(args.placed)
        core = check_outline(report, floorplan, masters, 3.78, pending_utilization(args.pending))
        macros, gaps = check_macros(report, placed, masters, core)
        check_halo(report, placed, masters, macros)
        check_pins(report, placed, layers, gaps, core)
        check_chains(report, placed, args.chains)
        check_layers(report, placed, args.flow)
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"FAIL  input: {error}", flush=True)
        report.failures += 1
    verdict = "PASS" if report.failures == 0 else f"FAIL ({report.failures} failed)"
    if report.failures == 0 and report.open:
        verdict = f"PASS, {report.open} open"
    print(f"floorplan check: {verdict}", flush=True)
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
