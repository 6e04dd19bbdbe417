#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Chain tables, netlist damage and verdict for scan_shift.sh
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Cycles shifted beyond twice the longest chain, so that every chain returns
# a sequence longer than itself.
MARGIN = 64


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------

def read_report(path):
    """Chains by scan_in bit: kind, domain or instance, length, inversions, flops."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if line.startswith("  ") and current is not None:
            current["flops"].append(fields[0])
            continue
        bit = re.fullmatch(r"scan_in\[(\d+)\]", fields[1]) if len(fields) > 1 else None
        if fields[0] == "chain" and bit and len(fields) == 9:
            current = {"kind": "chain", "domain": fields[4], "length": int(fields[6]),
                       "inversions": int(fields[8]), "flops": []}
        elif fields[0] == "partition" and bit and len(fields) == 10:
            current = None
            chains[int(bit.group(1))] = {"kind": "partition", "instance": fields[4],
                                         "pin_bit": int(re.search(r"\d+", fields[6]).group()),
                                         "inversions": int(fields[9])}
            continue
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        chains[int(bit.group(1))] = current
    for bit, chain in chains.items():
        if chain["kind"] == "chain" and len(chain["flops"]) != chain["length"]:
            fail(f"{path}: scan_in[{bit}] lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def level_chains(report, partition_report):
    """Length, inversions and label of every chain of the level, by scan_in bit."""
    own = read_report(report)
    inner = read_report(partition_report) if partition_report else {}
    table = {}
    for bit, chain in own.items():
        if chain["kind"] == "chain":
            table[bit] = (chain["length"], chain["inversions"], chain["domain"])
            continue
        if not partition_report:
            fail(f"scan_in[{bit}] runs through {chain['instance']}, but no partition report was given")
        part = inner.get(chain["pin_bit"])
        if part is None or part["kind"] != "chain":
            fail(f"the partition report has no chain on scan_in[{chain['pin_bit']}]")
        table[bit] = (part["length"], part["inversions"] + chain["inversions"],
                      f"{part['domain']} in {chain['instance']}")
    return table


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def module_ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} holds no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_cells(netlist, module):
    """Master and pin nets of every cell of the module, and the port aliases."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M).end()
    body = text[start:text.index("endmodule", start)]
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net
                                       in re.findall(r"\.(\w+)\(([^(){}]*)\)", pins)})
    aliases = {plain(net): plain(port) for port, net
               in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+ |\S+)\s*;", body, re.M)}
    return cells, aliases


def trace_chains(netlist, module, report):
    """Compares the flop order of every own chain in the netlist with the report."""
    cells, aliases = read_cells(netlist, module)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))

    def reached(net):
        found, queue = [], [net]
        while queue:
            net = queue.pop()
            if net.startswith("scan_out[") or aliases.get(net, "").startswith("scan_out["):
                found.append(aliases.get(net, net))
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(name)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    queue.append(pins.get("Y", ""))
        return found

    results = {}
    for bit, chain in report.items():
        if chain["kind"] != "chain":
            continue
        order, net, note = [], f"scan_in[{bit}]", ""
        while not note:
            found = reached(net)
            if found == [f"scan_out[{bit}]"]:
                break
            if len(found) != 1 or found[0] not in cells or found[0] in order:
                note = f"after {order[-1] if order else 'the port'} the netlist reaches {', '.join(found) or 'nothing'}"
                break
            order.append(found[0])
            net = cells[found[0]][1].get("QN", "")
        if not note and order != chain["flops"]:
            index = next((i for i, (a, b) in enumerate(zip(order, chain["flops"])) if a != b),
                         min(len(order), len(chain["flops"])))
            note = f"the netlist order leaves the report at flop {index + 1}"
        results[bit] = note or "order as reported"
    return results


def shift_clocks(sdc):
    clocks = []
    for ports in re.findall(r"create_clock.*\[get_ports\s+\{?([^\]\}]+)\}?\]", Path(sdc).read_text()):
        clocks += ports.split()
    if not clocks:
        fail(f"{sdc} creates no clock on a port")
    return clocks


def write_wrapper(path, module, ports, clocks, chains):
    names = {name for _, name, _ in ports}
    for needed in clocks + ["scan_en", "scan_in", "scan_out"]:
        if needed not in names:
            fail(f"module {module} has no port {needed}")
    width = max(n for _, name, n in ports if name == "scan_in")
    if width != chains:
        fail(f"scan_in of {module} has {width} bits, the reports {chains} chains")

    connections = []
    for direction, name, _ in ports:
        if name in clocks:
            value = "scan_clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name:<12} ({value})")

    Path(path).write_text(
        f"module scan_shift_dut (\n"
        f"  input  logic              scan_clk,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out\n"
        f");\n\n"
        f"  {module} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def prepare(args):
    table = level_chains(args.report, args.partition_report)
    chains = max(table) + 1
    missing = [bit for bit in range(chains) if bit not in table]
    if missing:
        fail(f"the report has no chain on scan_in{missing}")
    ports = module_ports(args.netlist, args.module)
    write_wrapper(Path(args.out) / "scan_shift_dut.sv", args.module, ports,
                  shift_clocks(args.sdc), chains)

    # One word of length and one of inversions a chain, for $readmemh
    words = []
    for bit in range(chains):
        length, inversions, _ = table[bit]
        words += [f"{length:08x}", f"{inversions:08x}"]
    (Path(args.out) / "chains.hex").write_text("\n".join(words) + "\n")
    order = trace_chains(args.netlist, args.module, read_report(args.report))
    (Path(args.out) / "chains.txt").write_text(
        "".join(f"{bit}\t{length}\t{inversions}\t{label}\t{order.get(bit, '')}\n"
                for bit, (length, inversions, label) in sorted(table.items())))
    cycles = 2 * max(length for length, _, _ in table.values()) + MARGIN
    print(f"{chains} {cycles}")


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(rf"^\s*\S+\s+{re.escape(escaped(name))}\s*\(", text, re.M)
    if not match:
        fail(f"no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(rf"\.{pin}\((.*?)\)(?=,|\)\s*;)", text[start:end], re.S)
    if not found:
        fail(f"{name} has no pin {pin} in the netlist")
    return found.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(rf"\.{pin}\((.*?)\)(?=,|\)\s*;)", lambda _: f".{pin}({net})",
                       text[start:end], count=1, flags=re.S)
    return text[:start] + statement + text[end:]


def damage(args):
    chains = [chain for _, chain in sorted(read_report(args.report).items())
              if chain["kind"] == "chain" and chain["length"] >= 4]
    if len(chains) < 2:
        fail("damage needs two chains of four flops or more")
    first, second = chains[0]["flops"], chains[1]["flops"]
    text = Path(args.netlist).read_text()

    if args.kind == "skip":
        middle = len(first) // 2
        net = pin_net(text, first[middle], "SI")
        text = set_pin(text, first[middle + 1], "SI", net)
        print(f"{first[middle + 1]}/SI moved to {net}, so {first[middle]} drops out of its chain")
    elif args.kind == "extra":
        middle = len(second) // 2
        moved = second[middle]
        text = set_pin(text, second[middle + 1], "SI", pin_net(text, moved, "SI"))
        middle = len(first) // 2
        text = set_pin(text, moved, "SI", pin_net(text, first[middle], "QN"))
        text = set_pin(text, first[middle + 1], "SI", pin_net(text, moved, "QN"))
        print(f"{moved} moved from one chain into another after {first[middle]}")
    elif args.kind == "swap":
        head_first = pin_net(text, first[0], "SI")
        head_second = pin_net(text, second[0], "SI")
        text = set_pin(text, first[0], "SI", head_second)
        text = set_pin(text, second[0], "SI", head_first)
        print(f"{first[0]} and {second[0]} exchange their scan inputs {head_first} and {head_second}")
    elif args.kind == "break":
        middle = len(first) // 2
        text = set_pin(text, first[middle], "SI", "1'b0")
        print(f"{first[middle]}/SI tied low")
    elif args.kind == "gate":
        gates = sorted(plain(name) for master, name in
                       re.findall(r"^\s*(ICG\w+)\s+(\\\S+ |\w+)\s*\(", text, re.M)
                       if "u_local_gate_" in name)
        if not gates:
            fail("the netlist has no local clock gate")
        text = set_pin(text, gates[0], "SE", "1'b0")
        print(f"{gates[0]}/SE tied low, so the gate no longer opens in shift")
    Path(args.out).write_text(text)


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(args):
    labels = {}
    for line in Path(args.chains).read_text().splitlines():
        bit, length, inversions, label, order = line.split("\t")
        labels[int(bit)] = (int(length), int(inversions), label, order)

    results = {}
    for line in Path(args.log).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["CHAIN"]:
            results[int(fields[1])] = dict(zip(fields[2::2], fields[3::2]))

    failed = 0
    print(f"{'chain':<28} {'domain':<20} {'length':>6} {'inversions':>10}  result")
    for bit, (length, inversions, label, order) in sorted(labels.items()):
        result = results.get(bit)
        ports = f"scan_in[{bit}] -> scan_out[{bit}]"
        head = f"{ports:<28} {label:<20} {length:>6} {inversions:>10}"
        order_note = f", {order}" if order else ""
        if result is None:
            failed += 1
            print(f"{head}  FAIL  no result from the simulation{order_note}")
        elif result["wrong"] == "0" and result["checked"] != "0" and order in ("", "order as reported"):
            print(f"{head}  PASS  {result['checked']} bits back{order_note}")
        elif result["wrong"] == "0" and result["checked"] != "0":
            failed += 1
            print(f"{head}  FAIL  {result['checked']} bits back{order_note}")
        else:
            failed += 1
            if result["measured"] == "none":
                shape = "no length and parity fit the output"
            else:
                parity = "odd" if result["parity"] == "1" else "even"
                shape = f"the output fits length {result['measured']} with {parity} inversions"
            print(f"{head}  FAIL  {result['wrong']} of {result['checked']} bits wrong "
                  f"from cycle {result['first']}, {shape}{order_note}")

    flops = sum(length for length, _, _, _ in labels.values())
    verdict = "FAIL" if failed or "SCAN SHIFT DONE" not in Path(args.log).read_text() else "PASS"
    print(f"SCAN SHIFT {verdict}: {args.module}, {len(labels)} chains, {flops} flops, "
          f"{failed} failed")
    sys.exit(verdict != "PASS")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--module", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--partition-report")
    step.add_argument("--sdc", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("damage")
    step.add_argument("--kind", required=True, choices=["skip", "extra", "swap", "break", "gate"])
    step.add_argument("--netlist", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("judge")
    step.add_argument("--module", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)

    args = parser.parse_args()
    {"prepare": prepare, "damage": damage, "judge": judge}[args.step](args)


if __name__ == "__main__":
    main()
