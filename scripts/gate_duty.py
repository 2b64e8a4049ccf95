#!/usr/bin/env python3
"""Duty of each clock gate on the workload, from a sign-off run's activity.

usage: scripts/gate_duty.py ACTIVITY_TCL

Sign-off's power check annotates every pin with the toggle rate of the workload run
(activity/activity.tcl of its run folder). A gate's duty here is the toggle rate of its output clock
(GCLK) over that of its input clock (CLK): the share of its clock edges that the gate passes. Copies that
the clock tree made of a gate are left out, since they carry their gate's enable. Gates are grouped by
name with every index replaced by [*], and each group gives its count and mean duty. A gate without a
toggle rate on either pin stops the script.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[2])
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(sys.argv[1]):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit(f"gate duty: no activity read from {sys.argv[1]}")
    gates = sorted(name[:-len(".GCLK")] for name in activity
                   if name.endswith(".GCLK") and "_copy" not in name)
    if not gates:
        sys.exit("gate duty: no clock gate output in the activity")
    groups = collections.defaultdict(list)
    for gate in gates:
        rate_in = activity.get(gate + ".CLK")
        if rate_in is None:
            sys.exit(f"gate duty: no toggle rate on {gate}.CLK")
        if rate_in == 0:
            sys.exit(f"gate duty: {gate}.CLK never toggles")
        groups[re.sub(r"\[\d+\]", "[*]", gate)].append(activity[gate + ".GCLK"] / rate_in)
    duties = [duty for values in groups.values() for duty in values]
    print(f"{len(gates)} gates, copies left out; mean duty {100 * sum(duties) / len(duties):.1f}%")
    print(f"{'gate':64s} {'count':>5s} {'duty':>8s}")
    for name in sorted(groups):
        values = groups[name]
        print(f"{name:64s} {len(values):5d} {100 * sum(values) / len(values):7.2f}%")


if __name__ == "__main__":
    main()
