#!/usr/bin/env python3
"""Final layout check: router violations, unrouted nets and extracted slack, against the pending list"""

import argparse
import re
import sys

KINDS = ("setup", "recovery", "hold", "removal")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}\nROUTE CHECK FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the last routing round")
    parser.add_argument("--pending", required=True)
    parser.add_argument("timing", nargs="+", help="final timing reports, one for each mode and corner")
    args = parser.parse_args()

    # Read the pending keys
    pending = {line.split()[0] for line in read(args.pending).splitlines() if line.strip() and not line.startswith("#")}
    failures = 0

    def verdict(ok, key):
        nonlocal failures
        state = "pass" if ok else ("pending" if key in pending else "FAIL")
        failures += state == "FAIL"
        return state

    # Hold every check of every mode and corner to zero
    print("Extracted slack of the final layout")
    seen = {}
    for path in args.timing:
        for line in read(path).splitlines():
            if not line.strip():
                continue
            match = re.fullmatch(r"final (\w+) (\w+) (\w+): (?:(-?\d+\.\d+) ns at (\S+)|(no check in this mode))", line)
            if not match or match[1] not in KINDS or match[2] not in MODES or match[3] not in CORNERS:
                print(f"FAIL {path}: cannot read '{line}'")
                return 1
            if match[6] and match[1] not in ("recovery", "removal"):
                print(f"FAIL {path}: a mode without {match[1]} checks: '{line}'")
                return 1
            seen[match[1], match[2], match[3]] = (float(match[4]), match[5]) if match[4] else None
    missing = [f"{k} {m} {c}" for k in KINDS for m in MODES for c in CORNERS if (k, m, c) not in seen]
    if missing:
        print(f"FAIL no figure for {', '.join(missing)}")
        return 1
    for (kind, mode, corner), figure in sorted(seen.items()):
        if figure is None:
            print(f"  {kind:9s} {mode:6s} {corner:5s}     none     no check in this mode")
            continue
        slack, pin = figure
        key = f"final_{kind}_{mode}_{corner}"
        print(f"  {kind:9s} {mode:6s} {corner:5s} {slack:8.3f} ns  {verdict(slack >= 0, key):8s} {pin}")

    # Count the detailed router's last violations and the nets left unrouted
    text = read(args.log)
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        print("FAIL the log has no detailed-routing violation count")
        return 1
    violations = int(counts[-1])
    print(f"router violations {violations}  {verdict(violations == 0, 'route_drc')}")
    unrouted = re.findall(r"^unrouted nets: (\d+)", text, re.M)
    if not unrouted:
        print("FAIL the log has no unrouted-net count")
        return 1
    print(f"unrouted nets {unrouted[-1]}  {verdict(int(unrouted[-1]) == 0, 'route_unrouted')}")

    print("ROUTE CHECK " + ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
