#!/usr/bin/env python3
"""Broken copy of the hand-off views, for the demonstration that the view check fails."""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "marmot_fbc"
MOVED_PIN = "lane_valid[1]"
CUT_PIN = "res_ready"
SLOW_MODEL = f"{DESIGN}_slow_1p08V_125C_late.lib"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True)

    # Link the large views unchanged
    for view in sorted(args.views.iterdir()):
        if view.name not in (f"{DESIGN}.lef", SLOW_MODEL):
            (args.out / view.name).symlink_to(view.resolve())

    # Move one pin 20 um along its edge
    lef = (args.views / f"{DESIGN}.lef").read_text()
    start = lef.find(f"  PIN {MOVED_PIN}\n")
    end = lef.find(f"  END {MOVED_PIN}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"break_views: no pin {MOVED_PIN} in the LEF")

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0 + 20:.3f} {y0:.3f} {x1 + 20:.3f} {y1:.3f} ;"

    pin, count = re.subn(r"RECT\s+([-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+)\s*;", move, lef[start:end])
    if count == 0:
        sys.exit(f"break_views: pin {MOVED_PIN} has no shape")
    (args.out / f"{DESIGN}.lef").write_text(lef[:start] + pin + lef[end:])
    print(f"break_views: {MOVED_PIN} moved 20 um east in the LEF")

    # Remove the setup arc of one input from the slow model
    model = (args.views / SLOW_MODEL).read_text()
    start = model.find(f'pin("{CUT_PIN}")')
    arc = re.compile(r"\n\s*timing\(\) \{\s*related_pin : \"clk_fast\";\s*timing_type : setup_rising;.*?\n      \}",
                     re.S)
    match = arc.search(model, start) if start >= 0 else None
    following = model.find("pin(", start + 1)
    if match is None or 0 <= following < match.start():
        sys.exit(f"break_views: no setup arc of {CUT_PIN} in {SLOW_MODEL}")
    (args.out / SLOW_MODEL).write_text(model[:match.start()] + model[match.end():])
    print(f"break_views: setup arc of {CUT_PIN} removed from {SLOW_MODEL}")


if __name__ == "__main__":
    main()
