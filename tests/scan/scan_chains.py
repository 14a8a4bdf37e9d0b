#!/usr/bin/env python3
# Chain table and netlists of one level's shift simulation

import argparse
import os
import re
import sys

# Scan bits 0 to 39 of the top pass to the partitions as the RTL connects them
PARTITIONS = [
    ("u_bank0", "seg_bank", 0),
    ("u_bank1", "seg_bank", 8),
    ("u_bank2", "seg_bank", 16),
    ("u_bank3", "seg_bank", 24),
    ("u_edit", "seg_edit", 32),
]

SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


class InputError(Exception):
    pass


def read_report(path):
    """Chains of a stitching report: {chain: (clock, length, inversions)}."""
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 7 and fields[0].isdigit():
            chains[int(fields[0])] = (fields[1], int(fields[2]), int(fields[3]))
    if not chains:
        raise InputError(f"no chains in {path}")
    return chains


def read_order(path):
    """Flop names of each chain in shift order, without escapes."""
    order = {}
    for line in open(path):
        fields = line.split(None, 2)
        if len(fields) == 3:
            order.setdefault(int(fields[0]), []).append(fields[2].strip().replace("\\", ""))
    if not order:
        raise InputError(f"no flops in {path}")
    return order


def module_text(text, module, path):
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b.*?^\s*endmodule\b", text, re.M | re.S)
    if not match:
        raise InputError(f"no module {module} in {path}")
    return match


def check_level(module, netlist, report, order):
    """Compare the stitching report, the order and the scan flops of the netlist."""
    for chain, (_, length, _) in sorted(report.items()):
        listed = len(order.get(chain, []))
        if listed != length:
            raise InputError(f"{module} chain {chain}: {length} flops in the report, {listed} in the order")
    text = open(netlist).read()
    body = module_text(text, module, netlist).group(0)
    flops = {instance.lstrip("\\") for _, instance in SCAN_FLOP.findall(body)}
    ordered = {flop for chain in order.values() for flop in chain}
    missing = ordered - flops
    added = flops - ordered
    if missing or added:
        raise InputError(f"{module}: {len(missing)} ordered flops missing from {netlist}, "
                         f"{len(added)} scan flops in it on no chain "
                         f"(e.g. {sorted(missing | added)[:3]})")
    print(f"scan: {module}, {len(flops)} scan flops in {netlist} match {len(report)} stitched chains")


def cut_link(text, flops, label):
    """Tie low the SI pin of the middle flop of a chain."""
    middle = len(flops) // 2
    name = flops[middle]
    head = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not head:
        raise InputError(f"no flop {name} in the netlist")
    tail = text.index(";", head.end())
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[head.end():tail])
    if count != 1:
        raise InputError(f"flop {name} has no SI connection")
    print(f"scan: {label} cut at flop {middle} of {len(flops)} ({name}), its SI tied low")
    return text[:head.end()] + cell + text[tail:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-link", type=int)
    parser.add_argument("--wrong-length", type=int)
    arguments = parser.parse_args()

    # Inputs of the level and, at the top, of every partition
    levels = [(arguments.level, arguments.level, arguments.netlist, 0)]
    if arguments.level == "seg_top":
        levels += [(instance, partition, os.path.join(arguments.build, partition, "final.v"), base)
                   for instance, partition, base in PARTITIONS]
    missing = []
    for _, module, netlist, _ in levels:
        stitched = os.path.join(arguments.build, module, "scan_stitch")
        for path in (netlist, stitched + ".rpt", stitched + ".order"):
            if not os.path.isfile(path) and path not in missing:
                stage = "gds" if path.endswith("final.v") else "scan_stitch"
                print(f"scan: {path} is missing, written by make -f flow/flow.mk {module}-{stage}")
                missing.append(path)
    if missing:
        raise InputError(f"{len(missing)} input{'s' if len(missing) > 1 else ''} missing, nothing simulated")

    # Chains by scan port
    table = {}
    flops_of = {}
    read = {}
    for name, module, netlist, base in levels:
        stitched = os.path.join(arguments.build, module, "scan_stitch")
        if module not in read:
            report = read_report(stitched + ".rpt")
            order = read_order(stitched + ".order")
            check_level(module, netlist, report, order)
            read[module] = (report, order)
        report, order = read[module]
        for chain, (clock, length, inversions) in report.items():
            port = base + chain
            if port in table:
                raise InputError(f"scan port {port} holds two chains")
            table[port] = [length, inversions, clock, f"{name} chain {chain}"]
            flops_of[port] = (name, module, order[chain])

    width = 48 if arguments.level == "seg_top" else 8
    if sorted(table) != list(range(width)):
        raise InputError(f"chains {sorted(table)} do not cover scan ports 0 to {width - 1}")

    for port in (arguments.break_link, arguments.wrong_length):
        if port is not None and port not in table:
            raise InputError(f"no chain {port} at {arguments.level}")

    # Netlists to compile, with a cut chain on request
    os.makedirs(arguments.work, exist_ok=True)
    sources = {module: netlist for _, module, netlist, _ in levels}
    texts = {module: open(netlist).read() for module, netlist in sources.items()}
    if arguments.break_link is not None:
        name, module, flops = flops_of[arguments.break_link]
        label = f"chain {arguments.break_link}"
        if name == module:
            texts[module] = cut_link(texts[module], flops, label)
        else:
            # Give the one instance a cut copy of its partition, so its siblings keep their chains
            copy = module + "_cut"
            body = module_text(texts[module], module, sources[module]).group(0)
            body = re.sub(r"^(\s*module\s+)" + re.escape(module) + r"\b", r"\g<1>" + copy, body, count=1)
            texts[copy] = cut_link(body, flops, f"{label} ({table[arguments.break_link][3]})")
            top = arguments.level
            texts[top], count = re.subn(r"^(\s*)" + re.escape(module) + r"(\s+" + re.escape(name) + r"\s*\()",
                                        r"\g<1>" + copy + r"\g<2>", texts[top], count=1, flags=re.M)
            if count != 1:
                raise InputError(f"no instance {name} of {module} in {arguments.netlist}")
            print(f"scan: {name} takes {copy}, the other instances of {module} keep theirs")

    if arguments.wrong_length is not None:
        table[arguments.wrong_length][0] += 1
        print(f"scan: chain {arguments.wrong_length} expected one flop longer than stitched")

    paths = []
    for module, text in texts.items():
        path = os.path.join(arguments.work, module + ".v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    with open(os.path.join(arguments.work, "netlists.txt"), "w") as handle:
        handle.write("\n".join(paths) + "\n")
    with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
        for port in sorted(table):
            handle.write(f"{port} {table[port][0]} {table[port][1]}\n")

    # Chain list for the log
    print(f"scan: {arguments.level}, {len(table)} chains")
    print(f"scan:   {'port':>4}  {'chain':<18} {'clock':<8} {'flops':>5} {'inversions':>10}")
    for port in sorted(table):
        length, inversions, clock, where = table[port]
        print(f"scan:   {port:>4}  {where:<18} {clock:<8} {length:>5} {inversions:>10}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"scan: {error}")
        sys.exit(1)
