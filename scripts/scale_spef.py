#!/usr/bin/env python3
"""SPEF at an RC corner, scaled through its capacitance unit."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    # Scale every capacitance at once by scaling the unit that they count in
    found = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$", line)
            if match and not found:
                unit = float(match.group(1)) * args.factor
                out.write(f"*C_UNIT {unit:g} {match.group(2)}\n")
                out.write(f"// {args.label}: every capacitance scaled by {args.factor:g} through C_UNIT\n")
                found = True
                continue
            out.write(line)
    if not found:
        sys.exit(f"scale_spef: no *C_UNIT line in {args.spef}")
    print(f"scale_spef: {args.out}, capacitance x {args.factor:g} ({args.label})")


if __name__ == "__main__":
    main()
