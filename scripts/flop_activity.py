#!/usr/bin/env python3
# ============================================================================
# flop_activity.py : clocked and idle flip-flop cycles by unit
# ============================================================================

"""Counts, for each unit, the flip-flops of a sign-off power run and the
workload cycles in which each one is clocked but keeps its value.

Reads POWER_RUN/power/instances.tsv and POWER_RUN/activity/activity.tcl of
a sign-off power run. A flip-flop's clock edges per second are half the
transition density of its CLK pin, its changes of value the density of its
QN pin. A clocked cycle without a change is one where its enable (or its
data) left it as it was, so the count is an upper bound on the cycles that
a finer clock gate could remove.
"""

import os
import re
import sys
from collections import defaultdict

CLOCK_HZ = 1.125e9


def fail(message):
    print(f"flop_activity: ERROR {message}")
    sys.exit(1)


def main():
    run = os.environ.get("POWER_RUN", "")
    if not run:
        fail("POWER_RUN is not set")
    table = os.path.join(run, "power", "instances.tsv")
    activity = os.path.join(run, "activity", "activity.tcl")
    for path in (table, activity):
        if not os.path.isfile(path):
            fail(f"can't read {path}")

    # Flip-flops and their power
    flops = {}
    with open(table) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header {header}")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line {line!r}")
            if fields[1].startswith("SDFH"):
                flops[fields[0].replace("/", ".")] = float(fields[2])

    # Pin activities: density per second and duty
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(activity) as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed activity line {line.strip()!r}")
            name = match.group(1).replace("\\", "")
            if name.endswith(".CLK") or name.endswith(".QN"):
                density[name] = float(match.group(2))

    # Sums by unit
    units = defaultdict(lambda: defaultdict(float))
    for name, internal in flops.items():
        clock_key = name + ".CLK"
        output_key = name + ".QN"
        if clock_key not in density or output_key not in density:
            fail(f"no activity for {name}")
        edges = density[clock_key] / 2.0 / CLOCK_HZ
        changes = density[output_key] / CLOCK_HZ
        unit = name.split(".")[0] if name.startswith("u_") else "top"
        free = edges > 0.99
        totals = units[unit]
        totals["flops"] += 1
        totals["free"] += free
        totals["clocked"] += edges
        totals["idle"] += max(edges - changes, 0.0)
        totals["idle_free"] += max(edges - changes, 0.0) if free else 0.0
        totals["internal"] += internal

    print(f"flop_activity: {len(flops)} flip-flops of {table}")
    print(f"{'unit':<16} {'flops':>6} {'free':>6} {'clocked':>8} {'idle':>8} {'idle free':>10} {'mW':>7}")
    all_units = defaultdict(float)
    for unit in sorted(units):
        totals = units[unit]
        for key, value in totals.items():
            all_units[key] += value
        print(f"{unit:<16} {int(totals['flops']):>6} {int(totals['free']):>6} {totals['clocked']:>8.0f} "
              f"{totals['idle']:>8.0f} {totals['idle_free']:>10.0f} {totals['internal'] * 1e3:>7.3f}")
    print(f"{'all':<16} {int(all_units['flops']):>6} {int(all_units['free']):>6} {all_units['clocked']:>8.0f} "
          f"{all_units['idle']:>8.0f} {all_units['idle_free']:>10.0f} {all_units['internal'] * 1e3:>7.3f}")
    print("clocked and idle: flip-flops clocked, and clocked with no change of value, in an average cycle")


if __name__ == "__main__":
    main()
