#!/usr/bin/env python3
# ============================================================================
# boundary_hold.py
# Flow against sign-off hold at the top's boundary
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# Endpoints that the flow reads this close to failing are the ones that its
# boundary repair acts on, so only they are compared.
JUDGED_PS = 100.0


def read_table(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"FAIL  boundary_hold: cannot read {path}: {error}")
    if not rows or "slack_ps" not in rows[0]:
        sys.exit(f"FAIL  boundary_hold: {path} holds no rows")
    return rows


def setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^set {name}\s+(\d+(?:\.\d+)?)\s*$", handle.read(), re.M)
    if not match:
        sys.exit(f"FAIL  boundary_hold: no 'set {name}' in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--eco", required=True, help="flow script that sets boundary_hold_margin")
    parser.add_argument("--common", required=True, help="flow script that sets hold_margin")
    parser.add_argument("--port-skew-limit", type=float, default=50.0)
    args = parser.parse_args()

    declared = setting(args.eco, "boundary_hold_margin")
    hold_margin = setting(args.common, "hold_margin")

    # Flow slack by corner and endpoint, the worst over its groups
    flow = {}
    groups = {}
    for row in read_table(args.flow):
        key = (row["corner"], row["endpoint"])
        slack = float(row["slack_ps"])
        if key not in flow or slack < flow[key]:
            flow[key] = slack
            groups[key] = row["group"]
    if not flow:
        sys.exit("FAIL  boundary_hold: the flow table has no boundary endpoint")

    references = defaultdict(dict)
    port_registers = defaultdict(list)
    kinds_seen = set()
    for path in args.reference:
        for row in read_table(path):
            label = f"{row['kind']} {row['mode']}"
            kinds_seen.add((row["kind"], row["mode"], row["corner"]))
            if row["group"] == "port_register":
                port_registers[row["corner"]].append(
                    (abs(float(row["slack_ps"]) - float(row["startpoint"])), row["endpoint"]))
                continue
            key = (row["corner"], row["endpoint"])
            slack = float(row["slack_ps"])
            if key not in references[label] or slack < references[label][key]:
                references[label][key] = slack

    failures = 0
    worst = (-math.inf, "", "", "")
    print(f"{'Reference':<12} {'Corner':<6} {'Compared':>8} {'Residual ps':>12}  Endpoint")
    for label in sorted(references):
        for corner in sorted({corner for corner, _ in flow}):
            compared = 0
            largest = (-math.inf, "")
            for (flow_corner, endpoint), slack in flow.items():
                if flow_corner != corner or slack > JUDGED_PS:
                    continue
                reference = references[label].get((corner, endpoint))
                if reference is None:
                    continue
                compared += 1
                residual = slack - reference
                if residual > largest[0]:
                    largest = (residual, endpoint)
            if not compared:
                print(f"{label:<12} {corner:<6} {0:>8} {'none':>12}")
                continue
            print(f"{label:<12} {corner:<6} {compared:>8} {largest[0]:>12.1f}  {largest[1]}")
            if largest[0] > worst[0]:
                worst = (largest[0], label, corner, largest[1])

    if worst[0] == -math.inf:
        print("FAIL  boundary_hold: no flow endpoint within "
              f"{JUDGED_PS:.0f} ps is found in any reference table")
        return 1
    for kind in ("view", "flat"):
        if not any(seen[0] == kind for seen in kinds_seen):
            print(f"FAIL  boundary_hold: no {kind} table among the references")
            failures += 1

    # The boundary repair runs on the routed top with extracted wires, so the
    # residual is what the flow's own session misreads. The second route is
    # covered by the flow's hold margin, as on every other path.
    residual = max(worst[0], 0.0)
    required = math.ceil(residual) + hold_margin
    print()
    print(f"INFO  largest residual {worst[0]:.1f} ps ({worst[1]}, {worst[2]}, {worst[3]})")
    print(f"INFO  required boundary margin: {math.ceil(residual):.0f} + hold margin {hold_margin:.0f} "
          f"= {required:.0f} ps, declared {declared:.0f} ps")
    for corner, entries in sorted(port_registers.items()):
        spread, pin = max(entries)
        print(f"INFO  core_clk port registers at {corner}: {len(entries)}, largest distance from the mean "
              f"{spread:.1f} ps at {pin} (sign-off limit {args.port_skew_limit:.0f} ps)")
    if declared < required:
        print(f"FAIL  boundary_hold: declared margin {declared:.0f} ps is below the required {required:.0f} ps")
        failures += 1
    elif not failures:
        print(f"PASS  boundary_hold: declared margin {declared:.0f} ps covers the required {required:.0f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
