#!/usr/bin/env python3
# Release excerpts of the run logs

import argparse
import os
import re
import sys
import textwrap

GENERATOR = "scripts/excerpts.py (make excerpts)"
WIDTH = 132
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

SIGNOFF_HEAD = re.compile(r"^signoff \S+: ")
SIGNOFF_CHECK = re.compile(r"^[A-Z][A-Z/]* +[a-z][a-z0-9_]* +\S")
SIGNOFF_NOTE = re.compile(r"^ +note: ")
SIGNOFF_FIGURES = re.compile(r"^figures: ")
SIGNOFF_VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL)\b")

# The own checks run three at a time, so their lines are picked from the interleaved log by pattern
OWN_CHECK_LINES = [re.compile(pattern) for pattern in (
    r"^[a-z][a-z -]*: (PASS|FAIL)\b",
    r"^(PASS|FAIL)$",
    r"^[a-z-]+-demo: ",
    r"^merge gate copies: ",
    r"^scan shift: \d+ scan flops ",
    r"^reset check: \d+ passed, \d+ failed$",
    r"^make(\[\d+\])?: \*\*\* ",
)]
OWN_CHECKS_EXIT = re.compile(r"^own checks and sign-off: exit \d+$")
OWN_CHECKS_RERUN_EXIT = re.compile(r"^own checks: exit \d+$")

# Informational messages and file reads of the layout tool
TOOL_MESSAGE = re.compile(r"^(\[INFO [A-Z]+-\d+\] |generated-by: |read \S+ generated-by: )")
TRUNK_ROW = re.compile(r"^\S+_net +(stage|tap) +\d")
TRUNK_TOTAL = re.compile(r"^\S+ trunk, all +\d+ nets: ")


class SourceError(Exception):
    def __init__(self, source, reason):
        super().__init__(f"{source}: {reason}")


def read_lines(source, what):
    if not source:
        raise SourceError(f"no {what}", "none was given")
    if not os.path.isfile(source):
        raise SourceError(source, "missing")
    with open(source, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(line.strip() for line in lines):
        raise SourceError(source, "empty")
    return lines


def strip_blank_ends(lines):
    while lines and not lines[0].strip():
        lines = lines[1:]
    while lines and not lines[-1].strip():
        lines = lines[:-1]
    return lines


def signoff_block(source, what):
    lines = read_lines(source, what)
    heads = [index for index, line in enumerate(lines) if SIGNOFF_HEAD.match(line)]
    if not heads:
        raise SourceError(source, "no sign-off header line (signoff <version>: ...)")
    if len(heads) > 1:
        raise SourceError(source, f"{len(heads)} sign-off header lines, lines {heads[0] + 1} and {heads[1] + 1}")
    start = heads[0]
    end = next((index for index in range(start, len(lines)) if SIGNOFF_VERDICT.match(lines[index])), None)
    if end is None:
        raise SourceError(source, "no verdict line (SIGNOFF PASS or SIGNOFF FAIL) after the sign-off header")
    block = lines[start:end + 1]
    kept = [block[0]] + [line for line in block[1:] if SIGNOFF_CHECK.match(line) or SIGNOFF_NOTE.match(line)
                         or SIGNOFF_FIGURES.match(line) or SIGNOFF_VERDICT.match(line)]
    if not any(SIGNOFF_CHECK.match(line) for line in kept):
        raise SourceError(source, "no check line between the sign-off header and its verdict")
    return lines, kept, end


def left_out_text(kept, total):
    if kept == total:
        return "Nothing else is left out."
    return f"{kept} of its {total} lines are kept."


def excerpt_signoff(args, kind):
    if kind == "signoff":
        source, what, origin = args.make_log, "make log", "the make log"
    else:
        source, what, origin = args.release_log, "--release run output", "the output of the --release run"
    lines, kept, _ = signoff_block(source, what)
    header = (f"Excerpt of sign-off on release {args.release}: {args.run_text}, run {args.run}. "
              f"Written by {GENERATOR} from {origin} {source}: each check's line, its notes, the figures "
              f"and the verdict. Everything before the sign-off's header line and after its verdict is left "
              f"out, and so is any other line between them. {left_out_text(len(kept), len(lines))}")
    return header, kept, source


def own_check_lines(source, lines, first, exit_rule, missing):
    # Keep each own check's verdict lines from index first up to the exit line, which ends the excerpt
    end = next((index for index in range(first, len(lines)) if exit_rule.match(lines[index])), None)
    if end is None:
        raise SourceError(source, missing)
    kept = [line for line in lines[first:end] if any(rule.match(line) for rule in OWN_CHECK_LINES)]
    kept.append(lines[end])
    if len(kept) < 2:
        raise SourceError(source, "no verdict line of an own check before the exit line")
    return kept


def excerpt_own_checks(args, kind):
    lines, _, verdict = signoff_block(args.make_log, "make log")
    kept = own_check_lines(args.make_log, lines, verdict + 1, OWN_CHECKS_EXIT,
                           "no line 'own checks and sign-off: exit N' after the sign-off verdict")
    header = (f"Excerpt of the own checks of make signoff on release {args.release} ({args.run_text}, run "
              f"{args.run}). Written by {GENERATOR} from the make log {args.make_log}, in its order (the checks "
              f"run three at a time). Kept are the verdict line of each check and of each demonstration, the "
              f"summary lines of the gate-copy merge, the scan chains and the reset check, and make's own error "
              f"lines. The commands, the per-run lines of the reset and scan checks and the tools' output are "
              f"left out. A demonstration passes when its check fails on the broken input, and a bare PASS or "
              f"FAIL line is make clock-report's verdict at one corner. {left_out_text(len(kept), len(lines))}")
    return header, kept, args.make_log


def excerpt_own_checks_rerun(args, kind):
    # The own checks run again alone on a release run's build, with its last line 'own checks: exit N'
    lines = read_lines(args.make_log, "make log of the own checks")
    kept = own_check_lines(args.make_log, lines, 0, OWN_CHECKS_RERUN_EXIT, "no line 'own checks: exit N'")
    header = (f"Excerpt of the own checks run again on release {args.release}'s build ({args.run_text}, run "
              f"{args.run}). Written by {GENERATOR} from the make log {args.make_log}, in its order (the checks "
              f"run three at a time), with the lines that the excerpt of make signoff's own checks keeps. "
              f"{left_out_text(len(kept), len(lines))}")
    return header, kept, args.make_log


def excerpt_clock_report(args, kind):
    sources = [os.path.join(args.logs, f"clock_report_{corner}.log") for corner in CORNERS]
    body = []
    kept_total = 0
    total = 0
    for corner, source in zip(CORNERS, sources):
        lines = read_lines(source, f"clock report at {corner}")
        total += len(lines)
        if not any(line.startswith(f"clock report: {corner} corner, ") for line in lines):
            raise SourceError(source, f"no line 'clock report: {corner} corner, <layout>'")
        kept = [line for line in lines if not TOOL_MESSAGE.match(line)]
        if not any(TRUNK_TOTAL.match(line) for line in kept):
            raise SourceError(source, "no trunk totals (<clock> trunk, all N nets: ...)")
        if corner != "slow":
            kept = [line for line in kept if not TRUNK_ROW.match(line)]
        kept = strip_blank_ends(kept)
        if kept[-1] not in ("PASS", "FAIL"):
            raise SourceError(source, "no verdict line (PASS or FAIL) at its end")
        if body:
            body.append("")
        body += kept
        kept_total += len(kept)
    header = (f"Excerpt of make clock-report on release {args.release} ({args.run_text}, run {args.run}), final "
              f"layout {args.stage}. Written by {GENERATOR} from {sources[0]} and {os.path.basename(sources[1])}. "
              f"The tool's informational messages and file reads are left out, and at every corner but the slow "
              f"one so are the per-net trunk rows (the trunk totals are kept). "
              f"{kept_total} of their {total} lines are kept.")
    return header, body, sources


def excerpt_views_check(args, kind):
    source = os.path.join(args.logs, "views_check.log")
    lines = read_lines(source, "views check log")
    kept = strip_blank_ends([line for line in lines if not TOOL_MESSAGE.match(line)])
    if not any(re.match(r"^(pass|FAIL) [a-z]+: ", line) for line in kept):
        raise SourceError(source, "no check line (pass <view>: or FAIL <view>:)")
    if not re.match(r"^check views: (PASS|FAIL)\b", kept[-1]):
        raise SourceError(source, "no verdict line (check views: PASS or FAIL) at its end")
    header = (f"Excerpt of make views-check on release {args.release} ({args.run_text}, run {args.run}). "
              f"Written by {GENERATOR} from {source}: the checks of the LEF, the SDC and both models at each "
              f"corner, with the tool's informational messages left out. {left_out_text(len(kept), len(lines))}")
    return header, kept, source


def excerpt_worst_paths(args, kind):
    name = f"{args.stage}_timing_func_slow_worst.rpt"
    source = os.path.join(args.reports, name)
    lines = strip_blank_ends(read_lines(source, "worst-path report"))
    starts = sum(1 for line in lines if line.startswith("Startpoint: "))
    slacks = sum(1 for line in lines if re.search(r"\bslack \((MET|VIOLATED)\)", line))
    if not starts:
        raise SourceError(source, "no path (Startpoint: line)")
    if starts != slacks:
        raise SourceError(source, f"{starts} paths but {slacks} slack lines")
    groups = [line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group: ")]
    if len(groups) != starts:
        raise SourceError(source, f"{starts} paths but {len(groups)} Path Group lines")

    # Only the transition reports' sizes go into the header
    listed = 0
    for mode in MODES:
        for corner in CORNERS:
            slew = os.path.join(args.reports, f"{args.stage}_timing_{mode}_{corner}_slew.rpt")
            if not os.path.isfile(slew):
                raise SourceError(slew, "missing")
            with open(slew, encoding="utf-8", errors="replace") as handle:
                listed += bool(handle.read().strip())
    slew_state = ("all four of those reports are empty" if not listed
                  else f"{listed} of those four reports list pins")
    header = (f"Excerpt of the flow's final timing of release {args.release} ({args.run_text}, run {args.run}), "
              f"final layout {args.stage}, functional mode, slow corner, extracted wires. Written by {GENERATOR} "
              f"from {source}: the worst setup path of each clock group as that report gives it "
              f"({', '.join(groups)}), with its trailing blank lines left out. The pins over the design "
              f"transition are listed in {args.stage}_timing_<mode>_<corner>_slew.rpt, and {slew_state} on this run.")
    return header, lines, source


def excerpt_revision_timing(args, kind):
    if not args.revision:
        raise SourceError("no analysis revision", "none was given (--revision)")
    sources = []
    body = []
    for mode in MODES:
        for corner in CORNERS:
            source = os.path.join(args.reports, f"{args.stage}_timing_{mode}_{corner}_{args.revision}.txt")
            sources.append(source)
            pattern = re.compile(rf"^final (setup|recovery|hold|removal) {mode} {corner}: "
                                 r"(-?\d+\.\d+ ns at \S+|no check in this mode)$")
            found = []
            for number, line in enumerate(read_lines(source, "revision timing report"), 1):
                if not line.strip():
                    continue
                match = pattern.match(line)
                if not match:
                    raise SourceError(source, f"line {number} is not a final {mode} {corner} line: {line!r}")
                found.append(match.group(1))
                body.append(line)
            for check in ("setup", "recovery", "hold", "removal"):
                if found.count(check) != 1:
                    raise SourceError(source, f"{found.count(check)} 'final {check}' lines, one expected")
    header = (f"Excerpt of make revision-timing on release {args.release}'s final layout {args.stage} (run "
              f"{args.run}), an analysis on cell Liberty revision {args.revision}. Written by {GENERATOR} from "
              f"{args.reports}/{args.stage}_timing_<mode>_<corner>_{args.revision}.txt, every line of each mode "
              f"at each corner, so nothing is left out.")
    return header, body, sources


def split_groups(lines):
    groups = [[]]
    for line in lines:
        if line.strip():
            groups[-1].append(line)
        elif groups[-1]:
            groups.append([])
    return [group for group in groups if group]


def excerpt_revision_paths(args, kind):
    if not args.revision:
        raise SourceError("no analysis revision", "none was given (--revision)")
    sources = []
    failing = []
    negative = []
    signoff_revision = None
    for mode in MODES:
        for corner in CORNERS:
            source = os.path.join(args.revision_paths, f"{mode}_{corner}_compared.txt")
            sources.append(source)
            lines = read_lines(source, "compared paths")
            pattern = re.compile(rf"^failing {mode} {corner} on (\S+): \S")
            revisions = []
            for line in lines:
                match = pattern.match(line)
                if match:
                    revisions.append(match.group(1))
                    failing.append(line)
            if len(revisions) != 2 or args.revision not in revisions or len(set(revisions)) != 2:
                found = ", ".join(revisions) or "no revision"
                raise SourceError(source, f"failing-endpoint lines on {found}, "
                                          f"expected one on {args.revision} and one on sign-off's revision")
            other = next(revision for revision in revisions if revision != args.revision)
            if signoff_revision not in (None, other):
                raise SourceError(source, f"sign-off's revision is {other} here and {signoff_revision} before")
            signoff_revision = other

            # A path is a group whose second line gives its slack on both revisions
            paths = 0
            for group in split_groups(lines):
                if len(group) < 2 or not group[1].startswith("  slack "):
                    continue
                match = re.match(r"^  slack ([-+]?\d+\.\d+) -> ([-+]?\d+\.\d+) ns", group[1])
                if not match:
                    raise SourceError(source, f"cannot read the slack line {group[1]!r}")
                paths += 1
                if float(match.group(1)) < 0 or float(match.group(2)) < 0:
                    negative.append(group)
            if not paths:
                raise SourceError(source, "no compared path (a group with a slack line)")
    body = list(failing)
    for group in negative:
        body += [""] + group
    names = [group[0].split(":", 1)[0] for group in negative]
    kept_paths = (f"every path whose slack is negative on either revision ({', '.join(names)})" if names
                  else "no path, since none has a negative slack on either revision")
    header = (f"Excerpt of make revision-paths on release {args.release}'s final layout {args.stage} (run "
              f"{args.run}), an analysis: each group's worst path on cell revision {args.revision} timed again "
              f"through the same pins on sign-off's revision {signoff_revision}. Written by {GENERATOR} from "
              f"{args.revision_paths}/<mode>_<corner>_compared.txt. Kept are the failing-endpoint lines of all "
              f"four and {kept_paths}. The other paths and the tables of cell delay change are left out.")
    return header, body, sources


def excerpt_power(args, kind):
    if not args.signoff_dir or not os.path.isdir(args.signoff_dir):
        raise SourceError(args.signoff_dir or "no sign-off folder", "missing (--signoff-dir)")
    for part in ("power/instances.tsv", "layout/final.v", "activity/activity.tcl"):
        if not os.path.isfile(os.path.join(args.signoff_dir, part)):
            raise SourceError(os.path.join(args.signoff_dir, part), "missing")

    power = read_lines(args.power_report, "power groups report")
    start = next((index for index, line in enumerate(power) if line.startswith("power groups: ")), None)
    if start is None:
        raise SourceError(args.power_report, "no 'power groups: ' line")
    power = strip_blank_ends(power[start:])
    if not any(re.match(r"^total +\d+\.\d+$", line) for line in power):
        raise SourceError(args.power_report, "no total line in the group table")

    duty = read_lines(args.duty_report, "gate duty report")
    start = next((index for index, line in enumerate(duty) if re.match(r"^\d+ gates, ", line)), None)
    if start is None:
        raise SourceError(args.duty_report, "no '<N> gates, ' line")
    duty = strip_blank_ends(duty[start:])
    if len(duty) < 3 or not re.match(r"^gate +count +duty$", duty[1]):
        raise SourceError(args.duty_report, "no gate table after the gate count")

    header = (f"Excerpt of make power-groups and make gate-duty on release {args.release}'s sign-off run "
              f"({args.run}). Written by {GENERATOR} from {args.power_report} and {args.duty_report}, the output "
              f"of scripts/power_groups.py on power/instances.tsv and layout/final.v and of scripts/gate_duty.py "
              f"on activity/activity.tcl of {args.signoff_dir}. Lines before each script's first line are left out.")
    return header, power + [""] + duty, [args.power_report, args.duty_report]


KINDS = {
    "signoff": excerpt_signoff,
    "signoff_release": excerpt_signoff,
    "own_checks": excerpt_own_checks,
    "own_checks_rerun": excerpt_own_checks_rerun,
    "clock_report": excerpt_clock_report,
    "views_check": excerpt_views_check,
    "worst_paths": excerpt_worst_paths,
    "revision_timing": excerpt_revision_timing,
    "revision_paths": excerpt_revision_paths,
    "power": excerpt_power,
}


def output_name(kind, release):
    # The --release run's excerpt has always carried the suffix after the release name
    if kind == "signoff_release":
        return f"signoff_release_{release}_release.txt"
    return f"{kind}_release_{release}.txt"


def main():
    parser = argparse.ArgumentParser(description="Write the release excerpts of a run's reports and logs.")
    parser.add_argument("--release", required=True, help="release name, for example 2.0")
    parser.add_argument("--run", required=True, help="run name, for example rel20b")
    parser.add_argument("--run-text", required=True, help="one line on how the run was made")
    parser.add_argument("--stage", required=True, help="final layout's stage name, for example 7_eco")
    parser.add_argument("--revision", default="", help="analysis revision of the cell Liberty")
    parser.add_argument("--logs", default="", help="the build's logs folder")
    parser.add_argument("--reports", default="", help="the build's reports folder")
    parser.add_argument("--revision-paths", default="", help="folder of make revision-paths")
    parser.add_argument("--signoff-dir", default="", help="sign-off run folder")
    parser.add_argument("--make-log", default="", help="output of make signoff")
    parser.add_argument("--release-log", default="", help="output of the sign-off's --release run")
    parser.add_argument("--power-report", default="", help="output of make power-groups")
    parser.add_argument("--duty-report", default="", help="output of make gate-duty")
    parser.add_argument("--out", required=True, help="folder the excerpts are written to")
    parser.add_argument("--kinds", nargs="+", required=True, choices=sorted(KINDS), metavar="KIND",
                        help=f"kinds to write: {', '.join(KINDS)}")
    args = parser.parse_args()
    for name in ("release", "run", "run_text", "stage"):
        if not getattr(args, name).strip():
            sys.exit(f"excerpts: FAIL, --{name.replace('_', '-')} is empty")

    # Read every kind first, so that a failed source leaves the folder as it was
    excerpts = []
    failures = 0
    for kind in dict.fromkeys(args.kinds):
        try:
            header, body, sources = KINDS[kind](args, kind)
        except SourceError as error:
            print(f"excerpts: FAIL {kind}: {error}", flush=True)
            failures += 1
            continue
        path = os.path.join(args.out, output_name(kind, args.release))
        text = "\n".join(textwrap.wrap(header, WIDTH, break_on_hyphens=False)) + "\n\n" + "\n".join(body) + "\n"
        excerpts.append((path, text))
        names = sources if isinstance(sources, str) else ", ".join(sources)
        print(f"excerpts: {kind}, {len(body)} lines from {names}", flush=True)
    if failures:
        print(f"excerpts: FAIL, {failures} of {len(excerpts) + failures} kinds failed, nothing written")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    for path, text in excerpts:
        with open(path + ".tmp", "w", encoding="utf-8") as handle:
            handle.write(text)
        os.replace(path + ".tmp", path)
        print(f"excerpts: wrote {path}")


if __name__ == "__main__":
    main()
