# ============================================================================
# port_slack_compare.py
# Port slack with resolved against project constraints
# ============================================================================

import argparse
import math
import sys

HEADER_KEYS = ["level", "design", "mode", "corner", "kind", "sdc"]
COLUMNS = ["direction", "port", "setup_ps", "hold_ps"]
CHECKS = {"setup": 1, "hold": 2}


class TableError(Exception):
    pass


def slack(text, path, number):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{path}:{number}: slack '{text}' is not a number")
    if not math.isfinite(value):
        raise TableError(f"{path}:{number}: slack '{text}' is not finite")
    return value


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")

    header = {}
    for number, key in enumerate(HEADER_KEYS, 1):
        words = lines[number - 1].split(None, 1) if len(lines) >= number else []
        if len(words) != 2 or words[0] != key:
            raise TableError(f"{path}:{number}: expected the '{key}' line")
        header[key] = words[1]
    if len(lines) <= len(HEADER_KEYS) or lines[len(HEADER_KEYS)].split() != COLUMNS:
        raise TableError(f"{path}: no column line")

    rows = {}
    ended = False
    for number, line in enumerate(lines[len(HEADER_KEYS) + 1:], len(HEADER_KEYS) + 2):
        words = line.split()
        if ended:
            raise TableError(f"{path}:{number}: line after the end line")
        if len(words) == 2 and words[0] == "end":
            if words[1] != str(len(rows)):
                raise TableError(f"{path}:{number}: end line counts {words[1]} ports, the table has {len(rows)}")
            ended = True
            continue
        if len(words) != 4 or words[0] not in ("input", "output"):
            raise TableError(f"{path}:{number}: cannot parse '{line}'")
        if words[1] in rows:
            raise TableError(f"{path}:{number}: {words[1]} is listed twice")
        rows[words[1]] = (words[0], slack(words[2], path, number), slack(words[3], path, number))
    if not ended:
        raise TableError(f"{path}: no end line, the session stopped early")
    return header, rows


def shown(value):
    return "none" if value is None else f"{value:.4f} ps"


def compare(label, corner, project_path, resolved_path, tolerance):
    """Failure messages and the largest difference of one corner."""
    project_header, project = read_table(project_path)
    resolved_header, resolved = read_table(resolved_path)
    failures = []
    if project_header["corner"] != corner or resolved_header["corner"] != corner:
        failures.append(f"{label} {corner}: tables are of corners {project_header['corner']} "
                        f"and {resolved_header['corner']}")
    for key in ("level", "design", "mode"):
        if project_header[key] != resolved_header[key]:
            failures.append(f"{label} {corner}: {key} {project_header[key]} against {resolved_header[key]}")
    if project_header["kind"] != "project" or resolved_header["kind"] != "resolved":
        failures.append(f"{label} {corner}: tables are of kinds {project_header['kind']} and {resolved_header['kind']}")

    for port in sorted(set(project) ^ set(resolved)):
        where = "project" if port in project else "resolved"
        failures.append(f"{label} {corner}: {port} is only in the {where} table")

    largest = 0.0
    timed = {check: 0 for check in CHECKS}
    for port in sorted(set(project) & set(resolved)):
        if project[port][0] != resolved[port][0]:
            failures.append(f"{label} {corner}: {port} is an {project[port][0]} against an {resolved[port][0]}")
            continue
        for check, column in CHECKS.items():
            expected, found = project[port][column], resolved[port][column]
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                failures.append(f"{label} {corner}: {port} {check} slack {shown(found)}, project {shown(expected)}")
                continue
            timed[check] += 1
            difference = found - expected
            largest = max(largest, abs(difference))
            if abs(difference) > tolerance:
                failures.append(f"{label} {corner}: {port} {check} slack {found:.4f} ps, project {expected:.4f} ps, "
                                f"difference {difference:+.4f} ps")
    for check, count in timed.items():
        if not count:
            failures.append(f"{label} {corner}: no port has a {check} path")
    return failures, largest, len(project), timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="level and mode, for the result line")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "PROJECT_TABLE", "RESOLVED_TABLE"))
    parser.add_argument("--problems", help="file of failures found before the comparison, one a line")
    arguments = parser.parse_args()

    failures = []
    if arguments.problems:
        try:
            with open(arguments.problems) as handle:
                failures.extend(f"{arguments.label} {line.strip()}" for line in handle if line.strip())
        except OSError as error:
            failures.append(f"{arguments.label}: cannot read {arguments.problems}: {error.strerror}")
    for message in failures:
        print(f"FAIL  {message}")

    # A damaged file fails on most ports, so each corner shows its first few.
    listed = 8
    summary = []
    for corner, project_path, resolved_path in arguments.corner:
        try:
            found, largest, ports, timed = compare(arguments.label, corner, project_path, resolved_path,
                                                   arguments.tolerance_ps)
        except TableError as error:
            found = [f"{arguments.label} {corner}: {error}"]
        else:
            summary.append(f"{corner} {ports} ports, {timed['setup']} setup and {timed['hold']} hold timed, "
                           f"largest difference {largest:.4f} ps")
        for message in found[:listed]:
            print(f"FAIL  {message}")
        if len(found) > listed:
            print(f"FAIL  {arguments.label} {corner}: {len(found) - listed} more")
        failures.extend(found)

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  handoff_sdc {arguments.label}: {'; '.join(summary) if summary else 'no table read'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
