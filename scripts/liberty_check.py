#!/usr/bin/env python3
# ============================================================================
# liberty_check.py
# Wrapper, damaged copy and comparison for the Liberty check
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path


def stop(message):
    print(f"FAIL liberty_check: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# ============================================================================
# Liberty reading
# ============================================================================

def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    stop("unbalanced braces in the Liberty file")


def cell_text(text, cell):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not match:
        stop(f"no cell {cell} in the Liberty file")
    return text[match.start():block_end(text, match.start())]


def bus_widths(text):
    widths = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*{([^}]*)}', text):
        fields = dict(re.findall(r'(bit_from|bit_to)\s*:\s*(\d+)', match.group(2)))
        if len(fields) == 2:
            widths[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    return widths


def cell_ports(text, cell):
    """Ports of the cell in file order: (name, direction, (msb, lsb) or None)."""
    body = cell_text(text, cell)
    widths = bus_widths(text)
    ports = []
    position = body.index("{") + 1
    group = re.compile(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*{')
    while True:
        match = group.search(body, position)
        if not match:
            break
        end = block_end(body, match.start())
        inner = body[match.end():end]
        direction = re.search(r'\bdirection\s*:\s*(\w+)', inner)
        if not direction:
            stop(f"{match.group(1)} {match.group(2)} has no direction")
        if match.group(1) == "bus":
            bus_type = re.search(r'\bbus_type\s*:\s*"?(\w+)"?', inner)
            if not bus_type or bus_type.group(1) not in widths:
                stop(f"bus {match.group(2)} has no known bus_type")
            ports.append((match.group(2), direction.group(1), widths[bus_type.group(1)]))
        else:
            ports.append((match.group(2), direction.group(1), None))
        position = end
    if not ports:
        stop(f"cell {cell} has no pins")
    return ports


# ============================================================================
# Wrapper
# ============================================================================

def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else f"\\{name} "


def write_wrapper(arguments):
    # Internal pins, such as the early clock-to-output arcs that
    # scripts/calibrate_liberty.py adds, are no ports of the cell.
    ports = [port for port in cell_ports(read_text(arguments.liberty), arguments.cell) if port[1] != "internal"]
    lines = [f"module {arguments.cell}_wrapper ("]
    lines.append(",\n".join(f"  {escaped(name)}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, width in ports:
        kind = {"input": "input", "output": "output", "inout": "inout"}.get(direction)
        if kind is None:
            stop(f"pin {name} has direction {direction}")
        span = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {kind} {span}{escaped(name)};")
    lines.append("")
    lines.append(f"  {arguments.cell} u_model (")
    lines.append(",\n".join(f"    .{escaped(name)}({escaped(name)})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {arguments.cell} with {len(ports)} pins and buses")


# ============================================================================
# Damaged copy
# ============================================================================

# Every delay or constraint table of one arc is scaled. Transition tables are
# left alone, so that only the figure that the check compares changes.
SCALED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def write_damaged(arguments):
    text = read_text(arguments.liberty)
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*{' % re.escape(arguments.pin), text)
    if not pin:
        stop(f"no pin {arguments.pin} in {arguments.liberty}")
    pin_end = block_end(text, pin.start())

    position = pin.end()
    scaled = 0
    pieces = [text[:position]]
    while True:
        timing = re.compile(r'\btiming\s*\(\s*\)\s*{').search(text, position, pin_end)
        if not timing:
            break
        end = block_end(text, timing.start())
        body = text[timing.start():end]
        if re.search(r'\btiming_type\s*:\s*"?%s"?\s*;' % re.escape(arguments.timing_type), body):
            def scale_table(match):
                values = re.sub(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?',
                                lambda number: f"{float(number.group(0)) * arguments.scale:.5f}",
                                match.group(2))
                return match.group(1) + values + match.group(3)
            for table in SCALED_TABLES:
                body, count = re.subn(r'(\b%s\s*\([^)]*\)\s*{[^}]*?\bvalues\s*\()([^)]*)(\))' % table,
                                      scale_table, body)
                scaled += count
        pieces.append(text[position:timing.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])

    if not scaled:
        stop(f"pin {arguments.pin} has no {arguments.timing_type} table")
    Path(arguments.out).write_text("".join(pieces))
    print(f"{arguments.out}: {scaled} tables of {arguments.pin} {arguments.timing_type} "
          f"scaled by {arguments.scale}")


# ============================================================================
# Comparison
# ============================================================================

# Figures in report order, with their names. A negative difference of
# setup or hold and a positive one of the late clock to output make the
# model optimistic, as does a positive one of the early clock to output.
FIGURES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
}
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "clock_to_output": -1, "clock_to_output_min": 1}


def read_table(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with handle:
        for row in csv.DictReader(handle):
            key = (row["port"], row["check"], row["clock"], row["transition"])
            rows[key] = float(row["ps"])
    if not rows:
        stop(f"{path} holds no figure")
    return rows


def sense(check, difference):
    if difference == 0:
        return ""
    return "optimistic" if difference * OPTIMISTIC_SIGN[check] > 0 else "pessimistic"


def compare(arguments):
    flat = read_table(arguments.flat)
    model = read_table(arguments.model)
    tolerance = arguments.tolerance_ps

    # Every transition is judged. The report shows, per port and figure, the
    # transition with the larger difference.
    worst = {}
    problems = []
    for key in sorted(set(flat) | set(model)):
        port, check, clock, transition = key
        if check not in FIGURES:
            continue
        group = (port, check, clock)
        if key not in flat or key not in model:
            side = "flat timing" if key not in flat else "model"
            problems.append((float("inf"), f"{port} {FIGURES[check]} {transition} on {clock} is missing from the {side}"))
            worst[group] = (float("inf"), transition, flat.get(key), model.get(key))
            continue
        difference = model[key] - flat[key]
        if abs(difference) > tolerance:
            problems.append((abs(difference),
                             f"{port} {FIGURES[check]} {transition} on {clock}: model {model[key]:.1f} ps, "
                             f"flat {flat[key]:.1f} ps, difference {difference:+.1f} ps"))
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, transition, flat[key], model[key])

    # Report of every port
    order = list(FIGURES)
    lines = [f"Liberty model against flat timing, {arguments.design} at {arguments.corner}",
             f"Tolerance {tolerance:.1f} ps on every figure and transition. Difference is model less flat.",
             "",
             f"{'Port':<22} {'Figure':<23} {'Clock':<9} {'Edge':<5} {'Flat ps':>9} {'Model ps':>9} "
             f"{'Diff ps':>8}  {'Result':<7} Sense"]
    for (port, check, clock) in sorted(worst, key=lambda group: (group[0], order.index(group[1]), group[2])):
        difference, transition, flat_value, model_value = worst[(port, check, clock)]
        missing = difference == float("inf")
        result = "MISSING" if missing else ("PASS" if abs(difference) <= tolerance else "FAIL")
        flat_text = "-" if flat_value is None else f"{flat_value:.1f}"
        model_text = "-" if model_value is None else f"{model_value:.1f}"
        difference_text = "-" if missing else f"{difference:+.1f}"
        lines.append(f"{port:<22} {FIGURES[check]:<23} {clock:<9} {transition:<5} {flat_text:>9} {model_text:>9} "
                     f"{difference_text:>8}  {result:<7} {'' if missing else sense(check, difference)}")
    problems.sort(key=lambda problem: -problem[0])
    lines.append("")
    lines.extend(f"FAIL  {text}" for _, text in problems)
    Path(arguments.report).write_text("\n".join(lines) + "\n")

    # Summary by figure
    print(f"Liberty model against flat timing, {arguments.design} at {arguments.corner}, "
          f"tolerance {tolerance:.1f} ps")
    print(f"{'Figure':<23} {'Ports':>6} {'Flat range ps':>17} {'Differences ps':>17} {'Over':>5}")
    for check in order:
        entries = [value for (_, name, _), value in worst.items() if name == check]
        if not entries:
            continue
        finite = [entry for entry in entries if entry[0] != float("inf")]
        values = [entry[2] for entry in finite]
        differences = [entry[0] for entry in finite]
        over = sum(1 for entry in entries if abs(entry[0]) > tolerance)
        span = f"{min(values):.1f} to {max(values):.1f}" if values else "-"
        spread = f"{min(differences):+.1f} to {max(differences):+.1f}" if differences else "-"
        print(f"{FIGURES[check]:<23} {len(entries):>6} {span:>17} {spread:>17} {over:>5}")
    print(f"Report of every port: {arguments.report}")

    for _, text in problems[:20]:
        print(f"FAIL  {text}")
    if len(problems) > 20:
        print(f"FAIL  {len(problems) - 20} more, see {arguments.report}")
    if problems:
        print(f"RESULT FAIL  Liberty model of {arguments.design} at {arguments.corner}, {len(problems)} figures off")
        sys.exit(1)
    print(f"RESULT PASS  Liberty model of {arguments.design} at {arguments.corner}")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--out", required=True)

    damage = commands.add_parser("damage")
    damage.add_argument("--liberty", required=True)
    damage.add_argument("--pin", required=True)
    damage.add_argument("--timing-type", required=True)
    damage.add_argument("--scale", type=float, required=True)
    damage.add_argument("--out", required=True)

    comparison = commands.add_parser("compare")
    comparison.add_argument("--design", required=True)
    comparison.add_argument("--corner", required=True)
    comparison.add_argument("--flat", required=True)
    comparison.add_argument("--model", required=True)
    comparison.add_argument("--tolerance-ps", type=float, required=True)
    comparison.add_argument("--report", required=True)

    arguments = parser.parse_args()
    {"wrapper": write_wrapper, "damage": write_damaged, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
