#!/usr/bin/env python3
# ============================================================================
# scan_listing.py
# Scan chain listing of a level for the hand-off
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def stop(message):
    print(f"FAIL scan_listing: {message}")
    sys.exit(1)


# Lines of scan_chains.rpt, as written by the chain check of flow/scan.tcl:
#   chain IN OUT domain CLOCK length N inversions I, then one flop a line
#   partition IN OUT instance NAME pins PIN_IN PIN_OUT inversions I
CHAIN = re.compile(r'^chain (\S+) (\S+) domain (\S+) length (\d+) inversions (\d+)$')
PARTITION = re.compile(r'^partition (\S+) (\S+) instance (\S+) pins (\S+) (\S+) inversions (\d+)$')


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")

    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("  "):
            if not chains or chains[-1]["kind"] != "chain":
                stop(f"{path}:{number}: a flop outside a chain")
            chains[-1]["flops"].append(line.strip())
            continue
        match = CHAIN.match(line)
        if match:
            scan_in, scan_out, clock, length, inversions = match.groups()
            chains.append({"kind": "chain", "in": scan_in, "out": scan_out, "clock": clock,
                           "length": int(length), "inversions": int(inversions), "flops": []})
            continue
        match = PARTITION.match(line)
        if match:
            scan_in, scan_out, instance, pin_in, pin_out, inversions = match.groups()
            chains.append({"kind": "partition", "in": scan_in, "out": scan_out, "instance": instance,
                           "pin_in": pin_in, "pin_out": pin_out, "inversions": int(inversions)})
            continue
        stop(f"{path}:{number}: cannot read '{line}'")

    for chain in chains:
        if chain["kind"] == "chain" and len(chain["flops"]) != chain["length"]:
            stop(f"{path}: chain {chain['in']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if not chains:
        stop(f"{path} holds no chain")
    return chains


def bit(port):
    match = re.search(r'\[(\d+)\]$', port)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chains = read_report(arguments.report)

    # A chain through a partition takes its clock, length and order from the
    # partition's own listing, under the instance name.
    partition = {}
    if any(chain["kind"] == "partition" for chain in chains):
        if not arguments.partition_report:
            stop("the level has partition chains, but no partition listing was given")
        partition = {chain["in"]: chain for chain in read_report(arguments.partition_report)}
    for chain in chains:
        if chain["kind"] != "partition":
            continue
        inner = partition.get(chain["pin_in"])
        if inner is None or inner["kind"] != "chain" or inner["out"] != chain["pin_out"]:
            stop(f"the partition has no chain from {chain['pin_in']} to {chain['pin_out']}")
        chain["clock"] = inner["clock"]
        chain["length"] = inner["length"]
        chain["inversions"] += inner["inversions"]
        chain["flops"] = [f"{chain['instance']}/{flop}" for flop in inner["flops"]]
        chain["through"] = f"{chain['instance']} {chain['pin_in']} to {chain['pin_out']}"

    chains.sort(key=lambda chain: bit(chain["in"]))

    lines = [f"Scan chains of {arguments.design}",
             "",
             "In shift, scan_en is 1 and one scan clock drives every clock pin. The clock named is",
             "the pin whose tree clocks the chain. A chain with an odd inversion count returns",
             "each bit inverted. Flops are listed from scan_in to scan_out.",
             "",
             f"{'Chain':<6} {'Scan in':<13} {'Scan out':<13} {'Clock':<9} {'Length':>6} {'Inversions':>10} "
             f"{'Output':<9} Through"]
    for chain in chains:
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        lines.append(f"{bit(chain['in']):<6} {chain['in']:<13} {chain['out']:<13} {chain['clock']:<9} "
                     f"{chain['length']:>6} {chain['inversions']:>10} {polarity:<9} {chain.get('through', '')}")
    lines.append("")
    lines.append(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")

    for chain in chains:
        lines.append("")
        lines.append(f"chain {bit(chain['in'])} {chain['in']} {chain['out']} clock {chain['clock']} "
                     f"length {chain['length']}")
        width = len(str(chain["length"]))
        for position, flop in enumerate(chain["flops"], 1):
            lines.append(f"  {position:>{width}}  {flop}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(chains)} chains of {arguments.design}")


if __name__ == "__main__":
    main()
