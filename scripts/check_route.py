#!/usr/bin/env python3
# Routed stage check
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: check_route.py ROUTE_LOG PENDING")
        return 2
    log_path, pending_path = sys.argv[1], sys.argv[2]

    # Read the router's log and the pending list
    try:
        text = open(log_path).read()
    except OSError as error:
        print(f"FAIL cannot read {log_path}: {error}")
        return 1
    try:
        pending = {line.split()[0] for line in open(pending_path) if line.strip() and not line.startswith("#")}
    except OSError:
        pending = set()

    failures = 0

    # Hold each clock's setup and each corner's hold to zero
    slacks = re.findall(r"^slack global route (\S+): (-?\d+\.\d+) ns", text, re.M)
    holds = re.findall(r"^hold global route (\S+): (-?\d+\.\d+) ns", text, re.M)
    lines = re.findall(r"^(?:slack|hold) global route .*$", text, re.M)
    if len(lines) != len(slacks) + len(holds):
        print("FAIL the log has a slack or hold line that cannot be read")
        return 1
    if not slacks or not holds:
        print("FAIL the log has no setup or no hold figure after global routing")
        return 1
    for clock, value in slacks:
        key = f"route_setup_{clock}"
        state = "pass" if float(value) >= 0 else ("pending" if key in pending else "FAIL")
        failures += state == "FAIL"
        print(f"setup {clock:10s} {float(value):8.3f} ns  {state}")
    for corner, value in holds:
        key = f"route_hold_{corner}"
        state = "pass" if float(value) >= 0 else ("pending" if key in pending else "FAIL")
        failures += state == "FAIL"
        print(f"hold  {corner:10s} {float(value):8.3f} ns  {state}")

    # Count the detailed router's last violations
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        print("FAIL the log has no detailed-routing violation count")
        return 1
    violations = int(counts[-1])
    state = "pass" if violations == 0 else ("pending" if "route_drc" in pending else "FAIL")
    failures += state == "FAIL"
    print(f"router violations {violations}  {state}")

    # Reject unrouted nets
    unrouted = re.findall(r"(\d+) unrouted nets?", text)
    if unrouted and int(unrouted[-1]) > 0:
        print(f"FAIL {unrouted[-1]} unrouted nets")
        failures += 1

    print("ROUTE CHECK " + ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
