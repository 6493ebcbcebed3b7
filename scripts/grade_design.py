#!/usr/bin/env python3
"""Write the design file of a speed grade: design.json with core_clk at the grade's period."""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_design.py design.json PERIOD_NS OUT.json")
    source, period, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {source} has {len(clocks)} entries for core_clk")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
