#!/usr/bin/env python3
# ============================================================================
# clock_pin_move.py
# Damaged netlist and SPEF copies for the clock checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"clock_pin_move: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def pin_net(text, instance, pin):
    start = re.search(rf"^\s*\w+\s+{re.escape(escaped(instance))}\s*\(", text, re.M)
    if not start:
        fail(f"no instance {instance} in the netlist")
    end = text.index(");", start.end())
    found = re.search(rf"\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)", text[start.end():end])
    if not found:
        fail(f"{instance} has no pin {pin} in the netlist")
    return start.end() + found.start(1), start.end() + found.end(1), found.group(1).strip().lstrip("\\")


def move_in_netlist(text, pins, target):
    for instance, pin in pins:
        begin, end, _ = pin_net(text, instance, pin)
        text = text[:begin] + escaped(target) + text[end:]
    return text


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def spef_name(name):
    """OpenROAD's SPEF escapes the bus characters of a flat name."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def move_in_spef(text, pins, source_nets, target):
    lines = text.splitlines()
    names = {}
    for line in lines:
        if line.startswith("*NAME_MAP"):
            continue
        if line.startswith(("*PORTS", "*D_NET")):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[1]] = fields[0]
            names[fields[1].replace("\\", "")] = fields[0]

    def mapped(name):
        return names.get(spef_name(name)) or names.get(name) or spef_name(name)

    moved = {f"{mapped(instance)}:{pin}": mapped(net) for (instance, pin), net in zip(pins, source_nets)}
    target_net = mapped(target)
    out = []
    net = None
    removed = set()
    target_driver = None
    joined = False
    index = 99990
    for line in lines:
        if line.startswith("*D_NET "):
            net = line.split()[1]
        elif line.startswith("*END"):
            net = None
        if net is not None and net != target_net:
            if any(line.startswith(f"*I {pin} ") for pin in moved):
                removed.add(line.split()[1])
                continue
            for pin, source in moved.items():
                if net == source:
                    line = re.sub(rf"(?<!\S){re.escape(pin)}(?!\S)", f"{source}:{index + list(moved).index(pin)}", line)
        out.append(line)
        if net == target_net and line.startswith("*I ") and line.split()[2] == "O":
            target_driver = line.split()[1]
        if net == target_net and line.startswith("*CONN"):
            out.extend(f"*I {pin} I" for pin in moved)
        if net == target_net and line.startswith("*RES"):
            node = target_driver or target_net
            out.extend(f"{index + number} {node} {pin} 0.001" for number, pin in enumerate(moved))
            joined = True
    if removed != set(moved):
        fail(f"the SPEF lacks connections {sorted(set(moved) - removed)}")
    if not joined:
        fail(f"the SPEF has no resistor section for {target}")
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="moves clock pins onto another net")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pin", action="append", required=True, help="INSTANCE/PIN, repeatable")
    parser.add_argument("--to-net-of", required=True, help="INSTANCE/PIN whose net takes the pins")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-spef", required=True)
    args = parser.parse_args()

    netlist = Path(args.netlist).read_text()
    pins = [tuple(item.rsplit("/", 1)) for item in args.pin]
    target_instance, target_pin = args.to_net_of.rsplit("/", 1)
    target = pin_net(netlist, target_instance, target_pin)[2]
    sources = [pin_net(netlist, instance, pin)[2] for instance, pin in pins]
    if target in sources:
        fail(f"{args.to_net_of} is already on the net of a moved pin")

    Path(args.out_netlist).write_text(move_in_netlist(netlist, pins, target))
    Path(args.out_spef).write_text(move_in_spef(Path(args.spef).read_text(), pins, sources, target))
    for (instance, pin), source in zip(pins, sources):
        print(f"{instance}/{pin} moved from {source} to {target}")


if __name__ == "__main__":
    main()
