#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Cell models and activity files for the idle power check
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


def stop(message):
    print(f"FAIL idle_power: {message}")
    sys.exit(1)


# ============================================================================
# Cell models
# ============================================================================

def liberty_files(vts):
    script = f"source {PROJECT}/flow/common.tcl\nputs [join [liberty_files SS {{{vts}}}] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"cannot list the Liberty files: {result.stderr.strip()}")
    files = result.stdout.split()
    missing = [name for name in files if not os.path.exists(name)]
    if not files or missing:
        stop(f"Liberty files missing: {missing or 'none listed'}")
    return files


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def trace_outputs_only(models):
    """Moves the output declarations of every model ahead of the rest and
    stops tracing after them. Load pins take their activity from the
    driver, so the cell outputs are all that the activity file needs."""
    modules = []
    for text in re.findall(r"^module .*?^endmodule", models, re.S | re.M):
        lines = text.split("\n")
        declarations = {}
        for line in lines[1:]:
            match = re.match(r"\s*(input|output|inout|wire|reg)\s+(\[[^\]]*\]\s*)?(\w+)\s*;", line)
            if match and match.group(1) in ("input", "output", "inout"):
                declarations[match.group(3)] = match.group(1)
        outputs = [line for line in lines[1:] if re.match(r"\s*(output|wire|reg)\s+(\[[^\]]*\]\s*)?(\w+)\s*;", line)
                   and declarations.get(re.findall(r"\w+", line)[-1]) == "output"]
        rest = [line for line in lines[1:-1] if line not in outputs]
        body = outputs + ["  /* verilator tracing_off */"] + rest + ["  /* verilator tracing_on */", "endmodule"]
        modules.append("\n".join([lines[0]] + body))
    return modules


def trace_instances_only(text):
    """Stops tracing between the port declarations and the first instance of
    every netlist module, so that its nets are left out of the activity file
    while its ports and cells stay in."""
    lines = text.split("\n")
    result = []
    state = "ports"
    for line in lines:
        if line.startswith("module "):
            state = "ports"
        elif state == "ports" and re.match(r"\s*wire\b", line):
            result.append("/* verilator tracing_off */")
            state = "wires"
        elif state == "wires" and line.strip() and not re.match(r"\s*wire\b", line):
            result.append("/* verilator tracing_on */")
            state = "cells"
        result.append(line)
    return "\n".join(result)


# The kit's Liberty gives the clock gates no function, so Yosys leaves them
# out. Each is modelled as a latch open while CLK is low, then an AND.
ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  output GCLK;
  /* verilator tracing_off */
  input CLK;
  input ENA;
  input SE;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  /* verilator tracing_on */
  assign GCLK = CLK & enable_latched;
endmodule"""


def simulation_sources(arguments):
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Models from the Liberty functions
    libraries = liberty_files("L R SL")
    commands = "; ".join(f"read_liberty -ignore_miss_func {name}" for name in libraries)
    raw = out_dir / "liberty_models.v"
    result = subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {raw}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not raw.exists():
        stop(f"Yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
    modules = trace_outputs_only(raw.read_text())
    defined = {re.match(r"module\s+(\w+)", text).group(1) for text in modules}

    gates = set()
    for name in libraries:
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", read_text(name)))
    modules += [ICG_MODEL.format(name=name) for name in sorted(gates - defined)]
    defined |= gates

    # Physical-only cells in a netlist get empty modules, any other master
    # without a model stops the check.
    for netlist in arguments.netlists:
        text = Path(netlist).read_text()
        for master, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(([^;]*)\);", text, re.M):
            if master in defined:
                continue
            if pins.strip():
                stop(f"no model for {master} in {netlist}")
            modules.append(f"module {master}();\nendmodule")
            defined.add(master)
        copy = out_dir / Path(netlist).name
        if copy.exists() and copy.resolve() == Path(netlist).resolve():
            stop(f"{netlist} lies in the output folder")
        copy.write_text(trace_instances_only(text))
        print(f"{netlist}: copy with its nets untraced in {copy}")

    (out_dir / "cells.v").write_text("\n\n".join(modules) + "\n")
    print(f"{len(defined)} cell models, {len(gates)} of them clock gates, in {out_dir / 'cells.v'}")


# ============================================================================
# Activity window
# ============================================================================

# Verilator gives the file a DURATION from time zero and T0 as the rest of
# it, however late the dump began. Both are rewritten to the window that
# the testbench printed, so that toggle rates come out per window.
def fix_window(arguments):
    log = Path(arguments.log)
    if not log.exists():
        stop(f"no simulation log {log}")
    text = log.read_text()
    window = re.search(r"activity window (\w+) from ([\d.]+) ns to ([\d.]+) ns, (\d+) output beats", text)
    if "POWER ACTIVITY PASS" not in text or not window:
        failed = [line for line in text.splitlines() if line.startswith("FAIL")]
        stop(f"the {arguments.window} window did not run cleanly: {'; '.join(failed) or 'see ' + str(log)}")
    if window.group(1) != arguments.window:
        stop(f"{log} holds the {window.group(1)} window, not {arguments.window}")
    duration = round((float(window.group(3)) - float(window.group(2))) * 1000)

    source = Path(arguments.saif)
    if not source.exists():
        stop(f"no activity file {source}")
    entries = 0
    state = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
    with open(source) as stream, open(arguments.out, "w") as out:
        for line in stream:
            if line.startswith("(TIMESCALE") and line.split()[1] != "1ps)":
                stop(f"{source} has {line.strip()}, expected 1ps")
            if line.startswith("(DURATION"):
                line = f"(DURATION {duration})\n"
            else:
                match = state.search(line)
                if match:
                    high, floating, unknown = (int(match.group(group)) for group in (2, 3, 4))
                    low = duration - high - floating - unknown
                    if low < 0:
                        stop(f"{source}: a signal is high longer than the window")
                    line = f"{line[:match.start()]}(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}){line[match.end():]}"
                    entries += 1
            out.write(line)
    if entries == 0:
        stop(f"{source} holds no signal")
    print(f"{arguments.window} window {duration / 1000:.1f} ns, {entries} signals, "
          f"{window.group(4)} output beats, in {arguments.out}")


# ============================================================================
# Bad input
# ============================================================================

def instance_span(lines, path):
    """Line range of the INSTANCE block at the given path of scope names."""
    index = 0
    for name in path:
        pattern = re.compile(rf"^\s*\(INSTANCE {re.escape(name)}\s*$")
        while index < len(lines) and not pattern.match(lines[index]):
            index += 1
        if index == len(lines):
            stop(f"no instance {'/'.join(path)} in the activity file")
        start = index
        index += 1
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("(") - lines[end].count(")")
        if depth == 0:
            return start, end + 1
    stop(f"unterminated instance {'/'.join(path)}")


def splice(arguments):
    for name in (arguments.stopped, arguments.full):
        if not os.path.exists(name):
            stop(f"no activity file {name}")
    stopped = Path(arguments.stopped).read_text().split("\n")
    full = Path(arguments.full).read_text().split("\n")
    path = arguments.scope.split("/")
    stopped_start, stopped_end = instance_span(stopped, path)
    full_start, full_end = instance_span(full, path)
    result = stopped[:stopped_start] + full[full_start:full_end] + stopped[stopped_end:]
    Path(arguments.out).write_text("\n".join(result))
    print(f"{arguments.scope}: {full_end - full_start} lines of full-load activity in {arguments.out}")


# ============================================================================
# Main
# ============================================================================

parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

step = steps.add_parser("sources")
step.add_argument("--out-dir", required=True)
step.add_argument("netlists", nargs="+")
step.set_defaults(run=simulation_sources)

step = steps.add_parser("window")
step.add_argument("--window", required=True, choices=["full", "stopped"])
step.add_argument("--log", required=True)
step.add_argument("--saif", required=True)
step.add_argument("--out", required=True)
step.set_defaults(run=fix_window)

step = steps.add_parser("splice")
step.add_argument("--stopped", required=True)
step.add_argument("--full", required=True)
step.add_argument("--scope", required=True)
step.add_argument("--out", required=True)
step.set_defaults(run=splice)

arguments = parser.parse_args()
netlists = getattr(arguments, "netlists", [])
for netlist in netlists:
    if not os.path.exists(netlist):
        stop(f"no netlist {netlist}")
if len({Path(netlist).name for netlist in netlists}) != len(netlists):
    stop("the netlists need distinct file names")
arguments.run(arguments)
