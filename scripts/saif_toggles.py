#!/usr/bin/env python3
"""Toggle counts of a SAIF file: every net, and the nets whose names match each pattern."""

import argparse
import fnmatch
import re
import sys

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


def read_saif(path):
    duration = None
    nets = {}
    scope = []
    in_net = False
    with open(path) as saif:
        for number, raw in enumerate(saif, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(DURATION "):
                duration = int(line[len("(DURATION "):].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                scope.append(line.split()[1])
                in_net = False
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
            elif in_net:
                match = NET_LINE.match(line)
                if not match:
                    sys.exit(f"saif_toggles.py: {path}:{number}: unparsed net line: {line[:80]}")
                # nets of the design's own level, not those inside the cell models
                if len(scope) == 2:
                    nets[match.group(1).replace("\\", "")] = int(match.group(5))
            elif line.startswith("(") and not line.startswith(("(SAIF", "(DIRECTION", "(DESIGN",
                                                                 "(PROGRAM_NAME", "(DIVIDER",
                                                                 "(TIMESCALE", "(VERSION",
                                                                 "(DATE", "(VENDOR")):
                sys.exit(f"saif_toggles.py: {path}:{number}: unparsed line: {line[:80]}")
    if duration is None or duration <= 0:
        sys.exit(f"saif_toggles.py: {path} has no duration")
    if not nets:
        sys.exit(f"saif_toggles.py: {path} has no nets")
    return duration, nets


def rate(toggles, duration):
    return toggles / (duration / 1000.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--before", help="an earlier SAIF of the same netlist, to compare with")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="a named group of nets by glob patterns")
    args = parser.parse_args()
    runs = [("after", args.saif)]
    if args.before:
        runs.insert(0, ("before", args.before))
    results = {}
    for label, path in runs:
        duration, nets = read_saif(path)
        results[label] = (duration, nets)
        print(f"{label}: {path}, {duration / 1e6:.3f} us, {len(nets)} nets")

    groups = [("all nets", None)]
    for group in args.group:
        name, _, patterns = group.partition("=")
        if not patterns:
            sys.exit(f"saif_toggles.py: group {group} has no pattern")
        groups.append((name, patterns.split(",")))
    print(f"{'run':8} {'group':24} {'nets':>7} {'toggles':>12} {'per ns':>10}")
    for label, _ in runs:
        duration, nets = results[label]
        for name, patterns in groups:
            members = [net for net in nets if patterns is None or any(fnmatch.fnmatchcase(net, p) for p in patterns)]
            if not members:
                sys.exit(f"saif_toggles.py: group {name} matches no net in {label}")
            toggles = sum(nets[net] for net in members)
            print(f"{label:8} {name:24} {len(members):7d} {toggles:12d} {rate(toggles, duration):10.2f}")

    if args.before:
        before = results["before"][1]
        after = results["after"][1]
        if set(before) != set(after):
            sys.exit("saif_toggles.py: the two files hold different nets")
        stopped = sorted(net for net in before if before[net] > 0 and after[net] == 0)
        started = sorted(net for net in before if before[net] == 0 and after[net] > 0)
        print(f"nets that toggled before and not after: {len(stopped)}, "
              f"{sum(before[net] for net in stopped)} toggles before")
        for net in stopped:
            print(f"  {net} {before[net]}")
        print(f"nets that toggled after and not before: {len(started)}")
        for net in started:
            print(f"  {net} {after[net]}")


if __name__ == "__main__":
    main()
