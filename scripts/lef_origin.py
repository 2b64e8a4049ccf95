#!/usr/bin/env python3
"""Abstract LEF moved to the die's lower-left corner."""

import argparse
import re
import sys


def die_area(path):
    units = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    break
                return [value / units for value in numbers]
    sys.exit(f"lef_origin: no units or rectangular die area in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--def", dest="layout_def", required=True)
    args = parser.parse_args()
    x0, y0, x1, y1 = die_area(args.layout_def)

    # Shift every shape so that the die starts at the macro's origin
    # The GDS keeps the layout's own coordinates, so FOREIGN carries the die's corner in them. KLayout's
    # LEF/DEF reader moves the GDS cell by the negated FOREIGN point, which then lands the GDS on the outline.
    def shift(match):
        values = [float(value) for value in match.group(2).split()]
        moved = [value - (x0 if index % 2 == 0 else y0) for index, value in enumerate(values)]
        return match.group(1) + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in moved) + match.group(3)

    text = open(args.lef).read()
    counts = {}
    text, counts["RECT"] = re.subn(r"(\bRECT\s+)([-0-9.\s]+?)(\s*;)", shift, text)
    text, counts["POLYGON"] = re.subn(r"(\bPOLYGON\s+)([-0-9.\s]+?)(\s*;)", shift, text)
    text, counts["SIZE"] = re.subn(r"\bSIZE\s+\S+\s+BY\s+\S+\s*;",
                                   f"SIZE {x1 - x0:.3f} BY {y1 - y0:.3f} ;", text)
    text, counts["FOREIGN"] = re.subn(r"\bFOREIGN\s+(\S+)\s+[-0-9.]+\s+[-0-9.]+\s*;",
                                      lambda match: f"FOREIGN {match.group(1)} {x0:.3f} {y0:.3f} ;", text)
    if counts["SIZE"] != 1 or counts["FOREIGN"] != 1 or counts["RECT"] == 0:
        sys.exit(f"lef_origin: expected one macro with SIZE, FOREIGN and shapes in {args.lef}, found {counts}")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"lef_origin: {args.out}, {x1 - x0:.3f} x {y1 - y0:.3f} um, {counts['RECT']} shapes moved by "
          f"({-x0:.3f}, {-y0:.3f}) um, FOREIGN at ({x0:.3f}, {y0:.3f}) um")


if __name__ == "__main__":
    main()
