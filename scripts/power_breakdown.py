#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by cell group and by unit
# ============================================================================
"""Break the sign-off power of one level down by cell group and by unit.

Reads the per-instance table that the sign-off power check writes
(instances.tsv), the routed netlist of the same run and the run's
report.json, and fails unless the groups add up to the reported power_mw.
"""

import argparse
import collections
import json
import re
import sys

FILL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
CLOCK_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOOL_NAME = re.compile(r"^(_\d+_|hold\d+|place\d+|load_slew\d+|rebuffer\d+|split\d+|input\d+|output\d+|"
                       r"wire\d+|max_length\d+|max_cap\d+|repeater\d+|clkbuf_\S+|clkload\d+|"
                       r"delay\d+|fanout\d+|gate\d+|sizer\d+|buffer\d+|clone\d+|ANTENNA\S*|"
                       r"TAP_\S+|PHY_\S+|FILLER\S*|DECAP\S*|TIE\S*)$")
REPAIR_NAME = re.compile(r"^(place|load_slew|rebuffer|split|input|output|wire|max_length|max_cap|"
                         r"repeater|fanout|buffer|clone)\d+$")
GROUPS = ["clock network", "flip-flops", "combinational logic", "repair buffers",
          "hold buffers", "SRAMs", "partitions", "tie cells"]


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed value")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_netlist(path, module):
    """Cells and pin connections of one module of a structural netlist."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    statements = body.split(";")
    instances = {}
    for statement in statements:
        statement = statement.strip()
        match = re.match(r"^([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.split(",") if net.strip()]
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance in {module}")
    return instances


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def split_hierarchy(name):
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of_name(name, depth):
    parts = split_hierarchy(name)
    if len(parts) == 1:
        return "(level itself)"
    scopes = [re.sub(r"\[\d+\]", "", part) for part in parts[:-1]]
    return ".".join(scopes[:depth])


def attribute(instances, named_units, limit=12):
    """Each unnamed cell takes the unit of the nearest named cells it drives,
    else of those that drive it."""
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append(name)

    def outputs(name):
        return [net for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(name):
        return [net for pin, nets in instances[name][1].items() if pin not in OUTPUT_PINS for net in nets]

    units = dict(named_units)
    for name in instances:
        if name in units:
            continue
        found = None
        for direction in ("forward", "backward"):
            frontier, seen = [name], {name}
            for _ in range(limit):
                following = []
                for current in frontier:
                    if direction == "forward":
                        neighbours = [sink for net in outputs(current) for sink in sinks.get(net, [])]
                    else:
                        neighbours = [drivers[net] for net in inputs(current) if net in drivers]
                    for neighbour in neighbours:
                        if neighbour not in seen:
                            seen.add(neighbour)
                            following.append(neighbour)
                hits = collections.Counter(named_units[item] for item in following if item in named_units)
                if hits:
                    found = sorted(hits.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    break
                frontier = following
                if not frontier:
                    break
            if found:
                break
        units[name] = found or "(no register reached)"
    return units


def clock_cells(instances, clock_ports):
    """Cells reached from the clock ports through buffers, inverters and gates."""
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    sinks[net].append((name, pin))
    found, frontier = set(), list(clock_ports)
    while frontier:
        net = frontier.pop()
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if name in found or not CLOCK_THROUGH.match(cell):
                continue
            if GATE.match(cell) and pin != "CLK":
                continue
            found.add(name)
            frontier.extend(net for out, nets in pins.items() if out in OUTPUT_PINS for net in nets)
    return found


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def group_of(name, cell, clock, macros):
    if name in clock:
        return "clock network"
    if cell in macros:
        return "partitions" if cell == "mlse_chan" else "SRAMs"
    if FLOP.match(cell):
        return "flip-flops"
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder (with power/ and report.json)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--macro-mw", action="append", default=[], help="CELL=MW added by the power check")
    parser.add_argument("--macro-power", action="append", default=[],
                        help="CELL=MW of a hardened block from its own sign-off")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--synth", help="synthesized netlist, to count resized cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    try:
        report = json.load(open(f"{args.run}/report.json"))
        power_mw = float(report["figures"]["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"no power_mw in {args.run}/report.json ({error})")
    instances = read_netlist(args.netlist, args.module)

    added = {}
    for item in args.macro_mw + args.macro_power:
        cell, value = item.split("=")
        added[cell] = float(value)

    missing = [name for name, row in rows.items() if name not in instances and not FILL.match(row[0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    macros = {row[0] for row in rows.values() if row[0].startswith(("fake", "mlse_chan"))}
    clock = clock_cells(instances, args.clock)
    named = {name: unit_of_name(name, args.depth) for name in instances if not TOOL_NAME.match(name)}
    units = attribute(instances, named)

    table = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    total_mw = 0.0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if FILL.match(cell):
            if total > 0:
                fail(f"fill or tap cell {name} draws {total} W")
            continue
        group = group_of(name, cell, clock, macros)
        extra = added.get(cell, 0.0) / 1e3
        entry = table[group]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += (total + extra) * 1e3
        unit = "(clock tree)" if group == "clock network" else units.get(name, "(no register reached)")
        by_unit[unit][group] += (total + extra) * 1e3
        by_unit[unit]["leakage"] += leakage * 1e3
        total_mw += (total + extra) * 1e3
        counts[group] += 1

    if abs(total_mw - power_mw) > max(0.005, 1e-4 * power_mw):
        fail(f"the groups add up to {total_mw:.4f} mW and the run reports {power_mw} mW")

    lines = [f"Run        {args.run}", f"Netlist    {args.netlist}",
             f"power_mw   {power_mw} (report.json); groups add up to {total_mw:.4f} mW", ""]
    lines.append("%-22s %7s %10s %10s %10s %10s" % ("Group", "Cells", "Int mW", "Switch mW", "Leak mW", "Total mW"))
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        if group not in table:
            continue
        entry = table[group]
        sums = [a + b for a, b in zip(sums, entry)]
        lines.append("%-22s %7d %10.3f %10.3f %10.3f %10.3f" % (group, *entry))
    lines.append("%-22s %7d %10.3f %10.3f %10.3f %10.3f" % ("total", *sums))
    note = "macro power added from the sign-off settings: " + ", ".join(f"{c} {v} mW" for c, v in added.items())
    lines += [note if added else "no macro power added", ""]

    lines.append("%-40s %9s %9s %9s %9s %9s %9s %9s" % ("Unit", "Clock", "Flops", "Logic", "Repair", "Hold",
                                                        "Macros", "Total mW"))
    for unit in sorted(by_unit, key=lambda item: -sum(v for k, v in by_unit[item].items() if k != "leakage")):
        values = by_unit[unit]
        macro = values["SRAMs"] + values["partitions"]
        total = sum(v for k, v in values.items() if k != "leakage")
        lines.append("%-40s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" % (
            unit, values["clock network"], values["flip-flops"], values["combinational logic"] + values["tie cells"],
            values["repair buffers"], values["hold buffers"], macro, total))
    lines.append("")

    clock_masters = collections.Counter(rows[name][0] for name in clock if name in rows)
    lines.append("Clock network cells: " + ", ".join(f"{m} {n}" for m, n in sorted(clock_masters.items())))
    hold_masters = collections.Counter(cell for name, (cell, *_) in rows.items() if re.match(r"^hold\d+$", name))
    lines.append("Hold buffers: " + ", ".join(f"{m} {n}" for m, n in sorted(hold_masters.items())))
    cells = sum(1 for cell, *_ in rows.values() if not FILL.match(cell))
    lines.append(f"Cells without fill and taps: {cells}")
    vt = collections.Counter(re.sub(r".*_ASAP7_75t_", "", cell) for cell, *_ in rows.values()
                             if "_ASAP7_75t_" in cell and not FILL.match(cell))
    lines.append("Threshold voltage: " + ", ".join(f"{flavour} {n}" for flavour, n in sorted(vt.items())))

    if args.synth:
        synth = read_netlist(args.synth, args.module)
        resized = collections.Counter()
        for name, (cell, *_) in rows.items():
            if name in synth and synth[name][0] != cell and not FLOP.match(cell):
                before = re.sub(r"_ASAP7_75t_\w+$", "", synth[name][0])
                after = re.sub(r"_ASAP7_75t_\w+$", "", cell)
                resized["resized" if before != after else "threshold only"] += 1
        kept = sum(1 for name in rows if name in synth)
        lines.append(f"Synthesized cells kept: {kept}, of them resized {resized['resized']}, "
                     f"threshold voltage only {resized['threshold only']}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
