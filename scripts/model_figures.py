#!/usr/bin/env python3
"""Print each clock pin's clock tree arcs (first entry, rise) and minimum period from block models."""
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
VALUES = re.compile(r'values\("([^"]+)"')


def figures(path):
    found = {}
    pin = None
    kind = None
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin, kind = match.group(1), None
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = VALUES.search(line)
            if match and pin and kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
                found.setdefault(pin, {}).setdefault(kind, float(match.group(1).split(",")[0]))
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: model_figures.py MODEL.lib ...")
    for path in sys.argv[1:]:
        table = figures(path)
        if not table:
            sys.exit(f"model_figures.py: no clock pin figures in {path}")
        for pin, values in sorted(table.items()):
            if "minimum_period" not in values:
                continue
            print(f"{path.rsplit('/', 1)[-1]} {pin} early {values.get('min_clock_tree_path', float('nan')):.1f} "
                  f"late {values.get('max_clock_tree_path', float('nan')):.1f} period {values['minimum_period']:.1f}")


if __name__ == "__main__":
    main()
