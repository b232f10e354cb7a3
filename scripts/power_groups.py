#!/usr/bin/env python3
"""Power at the workload by group, from sign-off's own figures in each level's report.json.

    power_groups.py NAME=REPORT.json [NAME=REPORT.json ...]

Prints one row a report: the clock tree, the registers and clock gates, the combinational cells,
the macros (the banks in the partition, the partitions in the top) and the total, in mW, as
sign-off's power check gives them (clock_power_mw, sequential_power_mw, combinational_power_mw,
macro_power_mw, power_mw). A report without any of these figures fails.
"""

import json
import sys

FIGURES = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
           ("total", "power_mw")]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    rows = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if not path:
            sys.exit(f"power_groups: '{argument}' is not NAME=REPORT.json")
        with open(path) as handle:
            report = json.load(handle)
        figures = report.get("checks", {}).get("power", {}).get("figures", {})
        row = [name]
        for label, key in FIGURES:
            if key not in figures or not isinstance(figures[key].get("value"), (int, float)):
                sys.exit(f"power_groups: {path} has no power figure {key}")
            row.append(figures[key]["value"])
        parts = sum(row[1:5])
        if abs(parts - row[5]) > 0.01 * row[5] + 0.01:
            sys.exit(f"power_groups: {path}: the groups add up to {parts:.2f} mW, the total is {row[5]:.2f} mW")
        rows.append(row)
    width = max(len(row[0]) for row in rows)
    print(f"{'':{width}}  " + "  ".join(f"{label:>13}" for label, _ in FIGURES))
    for row in rows:
        print(f"{row[0]:{width}}  " + "  ".join(f"{value:13.2f}" for value in row[1:]))


if __name__ == "__main__":
    main()
