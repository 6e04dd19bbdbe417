#!/usr/bin/env python3
# ============================================================================
# calibrate_liberty.py
# Timing view of a level, calibrated to its flat timing at the ports
# ============================================================================
#
# write_timing_model leaves the derates of the constraints out of every arc,
# and a parent derates a model's delay arcs but not its check arcs. Its one
# clock-to-output arc per edge cannot carry both the late and the early
# arrival either, which differ by more than the derate where the kit's
# rise and fall pin capacitances differ. This script takes the model as
# write_timing_model wrote it, the port figures that scripts/liberty_check.tcl
# measured on the routed level (flat) and on that model (model), and writes a
# model whose figures equal the flat ones under the parent's derates:
#
# - each setup and hold constraint, a single value as written, becomes a
#   table in the constrained pin's transition with a point at zero and one
#   at the transition that each driven point gives the pin. Each point takes
#   the model's value moved by the flat figure less the model's at that
#   point, since a parent does not derate a constraint;
# - each clock-to-output table is moved by that difference divided by the
#   late derate, since a parent multiplies the arc by it;
# - the early clock to output gets an arc of its own: an internal pin that
#   the clock reaches with no delay, and a combinational arc from there to
#   the output whose tables are the late ones moved by the early difference
#   divided by the early derate, and never above the late tables. A parent
#   takes the larger of the two parallel arcs for late paths and the smaller
#   for early ones.
#
# Delay tables keep their indices and their shape in load; only their offset
# is set by the flat timing, at the constraints' output loads. The figures
# come from runs of liberty_check.tcl on the flat level and on the model as
# written: POINT=ideal (zero delay and slew at the inputs) and the driven
# points, POINT=sdc (the constraints' driving cell on the data inputs) and
# POINT=slow (a weaker one).

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_check import block_end, cell_text, read_table, read_text, stop  # noqa: E402

CHECKS = {"setup_rising": "setup", "setup_falling": "setup",
          "hold_rising": "hold", "hold_falling": "hold"}
EDGES = ("rising_edge", "falling_edge")
KEPT = ("min_clock_tree_path", "max_clock_tree_path")
NUMBER = r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?'


def sdc_derates(path):
    """The global cell-delay derates of the constraints, early and late."""
    derates = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r'\s*set_timing_derate\s+-(early|late)\s+(%s)\s+-cell_delay\s*' % NUMBER, line)
        if match:
            if match.group(1) in derates:
                stop(f"{path} sets the global {match.group(1)} cell derate twice")
            derates[match.group(1)] = float(match.group(2))
    for side in ("early", "late"):
        if side not in derates:
            stop(f"{path} sets no global {side} cell derate")
    return derates["early"], derates["late"]


def table_pattern(name):
    return re.compile(r'(\b%s\s*\([^)]*\)\s*{[^}]*?\bvalues\s*\()([^)]*)(\))' % name)


def table_values(body, name):
    match = table_pattern(name).search(body)
    if not match:
        return None
    return [float(number) for number in re.findall(NUMBER, match.group(2))]


def shifted(body, name, shift, ceiling=None):
    """body with every value of table name moved by shift, and held at or
    below the matching value of ceiling if given."""
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        numbers = re.findall(NUMBER, match.group(2))
        values = []
        for index, number in enumerate(numbers):
            value = float(number) + shift
            if ceiling is not None:
                value = min(value, ceiling[index])
            values.append(value)
        return match.group(1) + '"' + ", ".join(f"{value:.5f}" for value in values) + '"' + match.group(3)

    body = table_pattern(name).sub(replace, body)
    if count != 1:
        stop(f"expected one {name} table in a timing group, found {count}")
    return body


def read_slews(path):
    """Transition at each input of the model, by port and edge, in ps."""
    slews = {}
    for line in read_text(path).splitlines()[1:]:
        fields = line.split(",")
        if len(fields) != 3:
            stop(f"{path}: unparsed line '{line}'")
        slews[(fields[0], fields[1])] = float(fields[2])
    if not slews:
        stop(f"{path} holds no transition")
    return slews


class Calibration:
    def __init__(self, flat, model, early, late, name):
        self.flat = flat
        self.model = model
        self.early = early
        self.late = late
        self.name = name
        self.used = set()
        self.counts = {"setup": 0, "hold": 0, "clock_to_output": 0, "clock_to_output_min": 0}
        self.largest = {name: 0.0 for name in self.counts}

    def difference(self, port, check, clock, transition):
        """Flat less model for one figure, or None where neither side has it."""
        key = (port, check, clock, transition)
        if key not in self.flat and key not in self.model:
            return None
        if key not in self.flat or key not in self.model:
            side = "flat timing" if key not in self.flat else "model"
            stop(f"{port} {check} {transition} on {clock} is missing from the {side} at the {self.name} point")
        self.used.add(key)
        difference = self.flat[key] - self.model[key]
        self.counts[check] += 1
        if abs(difference) > abs(self.largest[check]):
            self.largest[check] = difference
        return difference


def constraint_table(body, name, ideal_shift, driven):
    """body with the single value of constraint name turned into a table in
    the constrained pin's transition: zero, then each (slew, shift) of
    driven in rising order of slew."""
    pattern = re.compile(r'\b%s\s*\(\s*scalar\s*\)\s*{\s*values\s*\(\s*"(%s)"\s*\)\s*;\s*}' % (name, NUMBER))
    match = pattern.search(body)
    if not match or len(pattern.findall(body)) != 1:
        stop(f"expected one single-value {name} in a timing group")
    value = float(match.group(1))
    points = [(0.0, ideal_shift)] + sorted(driven)
    for (low, _), (high, _) in zip(points, points[1:]):
        if high - low < 0.5:
            stop(f"the {name} points' transitions {low:.1f} and {high:.1f} ps are not 0.5 ps apart")
    index = ", ".join(f"{slew:.5f}" for slew, _ in points)
    values = ", ".join(f"{value + shift:.5f}" for _, shift in points)
    table = (f'{name}(calibrated_constraint) {{\n'
             f'          index_1("{index}");\n'
             f'          values("{values}");\n'
             f'        }}')
    return body[:match.start()] + table + body[match.end():]


def internal_name(port, clock):
    return re.sub(r'\W', '_', port).strip('_') + f"_early_{clock}"


def calibrate(arguments):
    text = read_text(arguments.liberty)
    early, late = sdc_derates(arguments.sdc)
    calibration = Calibration(read_table(arguments.flat_ideal), read_table(arguments.model_ideal),
                              early, late, "ideal")
    driven = []
    for name, flat, model, slews in arguments.driven:
        driven.append((Calibration(read_table(flat), read_table(model), early, late, name), read_slews(slews)))
    if not driven:
        stop("no driven point")

    cell = cell_text(text, arguments.cell)
    cell_start = text.index(cell)
    edits = []
    internal_pins = []

    pin_group = re.compile(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*{')
    timing_group = re.compile(r'\btiming\s*\(\s*\)\s*{')
    for pin in pin_group.finditer(cell):
        port = pin.group(1)
        pin_end = block_end(cell, pin.start())
        position = pin.end()
        while True:
            timing = timing_group.search(cell, position, pin_end)
            if not timing:
                break
            end = block_end(cell, timing.start())
            body = cell[timing.start():end]
            position = end
            kind = re.search(r'\btiming_type\s*:\s*"?(\w+)"?\s*;', body)
            related = re.search(r'\brelated_pin\s*:\s*"([^"]+)"\s*;', body)
            if not kind:
                stop(f"a timing group of {port} has no timing_type")
            kind = kind.group(1)
            if kind in KEPT:
                continue
            if not related:
                stop(f"the {kind} group of {port} has no related_pin")
            clock = related.group(1)

            if kind in CHECKS:
                check = CHECKS[kind]
                new = body
                for table, transition in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    ideal_shift = calibration.difference(port, check, clock, transition)
                    points = []
                    for point, slews in driven:
                        shift = point.difference(port, check, clock, transition)
                        if (ideal_shift is None) != (shift is None):
                            stop(f"{port} {check} {transition} on {clock} is measured at the ideal "
                                 f"or the {point.name} point only")
                        if shift is not None:
                            if (port, transition) not in slews:
                                stop(f"{port} has no {transition} transition at the {point.name} point")
                            points.append((slews[(port, transition)], shift))
                    if ideal_shift is None:
                        continue
                    new = constraint_table(new, table, ideal_shift, points)
                edits.append((cell_start + timing.start(), cell_start + end, new))
            elif kind in EDGES:
                late_body = body
                early_body = body
                for table, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    late_difference = calibration.difference(port, "clock_to_output", clock, transition)
                    early_difference = calibration.difference(port, "clock_to_output_min", clock, transition)
                    if late_difference is None or early_difference is None:
                        stop(f"{port} has a {kind} arc from {clock} but no measured {transition} clock to output")
                    late_body = shifted(late_body, table, late_difference / late)
                    early_body = shifted(early_body, table, early_difference / early,
                                         ceiling=table_values(late_body, table))
                name = internal_name(port, clock)
                early_body = early_body.replace(related.group(0), f'related_pin : "{name}";', 1)
                early_body = re.sub(r'\btiming_type\s*:\s*"?\w+"?\s*;',
                                    "timing_type : combinational;\n        timing_sense : positive_unate;",
                                    early_body, count=1)
                edits.append((cell_start + timing.start(), cell_start + end,
                              late_body + "\n      " + early_body))
                internal_pins.append(
                    f'    pin("{name}") {{\n'
                    f'      direction : internal;\n'
                    f'      timing() {{\n'
                    f'        related_pin : "{clock}";\n'
                    f'        timing_type : {kind};\n'
                    f'        cell_rise(scalar) {{ values("0.0"); }}\n'
                    f'        rise_transition(scalar) {{ values("0.0"); }}\n'
                    f'        cell_fall(scalar) {{ values("0.0"); }}\n'
                    f'        fall_transition(scalar) {{ values("0.0"); }}\n'
                    f'      }}\n'
                    f'    }}\n')
            else:
                stop(f"{port} has a {kind} arc, which the calibration does not handle")

    for point in [calibration] + [point for point, _ in driven]:
        unused = sorted(set(point.flat) - point.used)
        if point is not calibration:
            # The driven points change only the inputs, so their output
            # figures are the ideal point's and are not used.
            unused = [key for key in unused if key[1] in CHECKS.values()]
        if unused:
            port, check, clock, transition = unused[0]
            stop(f"{len(unused)} flat figures at the {point.name} point have no arc in the model, "
                 f"first {port} {check} {transition} on {clock}")

    # The constraint tables' template goes after the library's last one.
    templates = list(re.finditer(r'\blu_table_template\s*\(', text))
    if not templates:
        stop("the Liberty file has no lu_table_template")
    template_at = block_end(text, templates[-1].start())
    if template_at > cell_start:
        stop("a table template follows the cell")
    edits.append((template_at, template_at,
                  "\n  lu_table_template(calibrated_constraint) {\n"
                  "    variable_1 : constrained_pin_transition;\n"
                  '    index_1("0.00000, 10.00000");\n'
                  "  }"))

    # The internal pins go ahead of the cell's first pin or bus.
    first = re.search(r'\b(pin|bus)\s*\(', cell)
    insert_at = cell_start + first.start()
    edits.append((insert_at, insert_at, "".join(internal_pins) + "    "))

    pieces = []
    position = len(text)
    for start, end, new in sorted(edits, key=lambda edit: edit[0], reverse=True):
        if end > position:
            stop("overlapping edits")
        pieces.append(text[end:position])
        pieces.append(new)
        position = start
    pieces.append(text[:position])
    header = (f"/* Calibrated by scripts/calibrate_liberty.py from {Path(arguments.liberty).name}, written by\n"
              f"   write_timing_model, against the flat timing of the routed level (derates early {early},\n"
              f"   late {late}). Generated: edit the generator, not this file. */\n")
    Path(arguments.out).write_text(header + "".join(reversed(pieces)))

    print(f"{arguments.out}: {arguments.cell} calibrated with derates early {early} and late {late}, "
          f"{len(internal_pins)} early arcs")
    for name, count in calibration.counts.items():
        print(f"  {name:<20} {count:>5} figures, largest move {calibration.largest[name]:+.1f} ps")
    for point, _ in driven:
        for name in ("setup", "hold"):
            print(f"  {name + ', ' + point.name:<20} {point.counts[name]:>5} figures, "
                  f"largest move {point.largest[name]:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--flat-ideal", required=True, help="port figures of the routed level, POINT=ideal")
    parser.add_argument("--model-ideal", required=True, help="port figures of --liberty, POINT=ideal")
    parser.add_argument("--driven", nargs=4, action="append", default=[],
                        metavar=("POINT", "FLAT", "MODEL", "MODEL_SLEWS"),
                        help="a driven point: its name, the port figures of the routed level and of "
                             "--liberty, and the input transitions of --liberty")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints, for the derates")
    parser.add_argument("--out", required=True)
    calibrate(parser.parse_args())


if __name__ == "__main__":
    main()
