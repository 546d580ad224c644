#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, lef_outputs  # noqa: E402

GROUPS = 4
CHAINS = 16
KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"^chain (\d+) (\d+) (\S+) (\S+) (\S+) (\d+)$", line.strip())
            member = re.match(r"^\s+(\S+) (true|inverted)$", line.rstrip())
            if header:
                chain, group, clock, scan_in, scan_out, length = header.groups()
                current = int(chain)
                chains[current] = {"group": int(group), "clock": clock, "in": scan_in, "out": scan_out,
                                   "length": int(length), "flops": []}
            elif member and current is not None:
                chains[current]["flops"].append(member.group(1))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if len(chains) != CHAINS:
        raise ValueError(f"{path}: {len(chains)} chains, not {CHAINS}")
    for chain, record in chains.items():
        if len(record["flops"]) != record["length"]:
            raise ValueError(f"{path}: chain {chain} lists {len(record['flops'])} flops against its length "
                             f"{record['length']}")
    return chains


def read_trunk(path):
    trunk = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "trunk":
                trunk.append(words[1])
    return trunk


def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


def is_scan_flop(master):
    return master.startswith("SDFH")


def trace_chain(netlist, start_net, scan_out):
    """Follow a chain from the net that scan_in drives to scan_out, through buffers and inverters."""
    flops = []
    inversions = 0
    net = start_net
    seen = set()
    while True:
        successors = []
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in netlist.loads.get(current, []):
                if cell is None:
                    if pin == scan_out:
                        successors.append(("port", pin, parity))
                    continue
                master, connections = netlist.cells[cell]
                if is_scan_flop(master) and pin == "SI":
                    successors.append(("flop", cell, parity))
                elif is_buffer(master) or is_inverter(master):
                    output = connections.get("Y")
                    if output:
                        frontier.append((output, parity ^ int(is_inverter(master))))
        if len(successors) != 1:
            what = "nothing" if not successors else ", ".join(name for _, name, _ in successors[:4])
            return flops, inversions, f"after {len(flops)} flops the chain reaches {what}"
        kind, name, parity = successors[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, None
        flops.append(name)
        if len(flops) > 100000:
            return flops, inversions, "the chain does not end"
        inversions += 1
        net = netlist.cells[name][1].get("QN")
        if net is None:
            return flops, inversions, f"{name} drives nothing from QN"


def port_net(netlist, port):
    """The net on a port: the port itself, or what an assign ties it to."""
    return netlist.aliases.get(port, port)


def kit_models(kit_dir, out_path):
    """One model file for every threshold.

    The kit ships the RVT models only, and the other thresholds have the same
    function under another suffix."""
    primitives = {}
    modules = []
    for name in KIT_FILES:
        path = os.path.join(kit_dir, name)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.S | re.M):
            modules.append(match.group(0))
    if not modules:
        raise ValueError(f"no cell models in {kit_dir}")
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n`celldefine\n")
        for text in primitives.values():
            out.write(text + "\n")
        for threshold in THRESHOLDS:
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text) + "\n")
        out.write("`endcelldefine\n")


def break_chain(netlist_path, out_path, chains, chain, position):
    """Copy the netlist with one flop's SI taken from the flop before its predecessor,
    so that the chain skips one flop."""
    flops = chains[chain]["flops"]
    if not 1 <= position < len(flops):
        raise ValueError(f"chain {chain} has no flop {position} to break at")
    with open(netlist_path) as handle:
        text = handle.read()

    def statement_of(name):
        for token in ("\\" + name + " ", " " + name + " "):
            start = text.find(token)
            if start >= 0:
                return start, text.index(";", start)
        raise ValueError(f"{name} is not in {netlist_path}")

    start, end = statement_of(flops[position - 1])
    source = re.search(r"\.SI\((\\\S+ |[^\s()]+)\)", text[start:end])
    start, end = statement_of(flops[position])
    target = re.search(r"\.SI\((\\\S+ |[^\s()]+)\)", text[start:end])
    if not source or not target:
        raise ValueError("no SI connection to move")
    patched = text[:start + target.start(1)] + source.group(1) + text[start + target.end(1):]
    with open(out_path, "w") as handle:
        handle.write(patched)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    trunk = read_trunk(args.groups)
    netlist_path = args.netlist
    if args.break_at:
        chain, position = (int(value) for value in args.break_at.split(":"))
        netlist_path = os.path.join(args.out, "broken_netlist.v")
        break_chain(args.netlist, netlist_path, chains, chain, position)
        print(f"scan: chain {chain} broken at flop {position} in {netlist_path}")
    with open(os.path.join(args.out, "netlist.path"), "w") as handle:
        handle.write(netlist_path + "\n")

    outputs = lef_outputs(args.lef)
    netlist = Netlist(netlist_path)
    unknown = sorted({master for master, _ in netlist.cells.values() if master not in outputs})
    if unknown:
        raise ValueError(f"masters without a LEF: {', '.join(unknown[:5])}")
    netlist.index(lambda master, pin: pin in outputs[master] or re.sub(r"\[\d+\]$", "", pin) in outputs[master])

    # structure: every chain as the chain file lists it, and its polarity
    faults = []
    expected = {}
    for chain, record in sorted(chains.items()):
        flops, inversions, problem = trace_chain(netlist, port_net(netlist, record["in"]), record["out"])
        if problem:
            faults.append(f"chain {chain}: {problem}")
        elif flops != record["flops"]:
            first = next((index for index, (a, b) in enumerate(zip(flops, record["flops"])) if a != b),
                         min(len(flops), len(record["flops"])))
            faults.append(f"chain {chain}: the netlist order departs from the chain file at flop {first}")
        if problem:
            inversions = record["length"] % 2
        expected[chain] = {"length": record["length"], "inverted": inversions % 2, "group": record["group"]}
        print(f"scan: chain {chain} group {record['group']} {record['length']} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'} in the netlist")

    scan_flops = sorted(name for name, (master, _) in netlist.cells.items() if is_scan_flop(master))
    listed = {flop for record in chains.values() for flop in record["flops"]}
    for flop in scan_flops:
        if flop not in listed and flop not in trunk:
            faults.append(f"{flop} is on no chain and not on the trunk")

    masters = sorted({master for master, _ in netlist.cells.values() if is_scan_flop(master)})
    with open(os.path.join(args.out, "binds.sv"), "w") as handle:
        for master in masters:
            handle.write(f"bind {master} scan_slot_monitor u_slot_monitor (.clk(CLK));\n")
    with open(os.path.join(args.out, "chain_groups.hex"), "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"{chains[chain]['group']:x}\n")
    longest = max(record["length"] for record in chains.values())
    with open(os.path.join(args.out, "shifts"), "w") as handle:
        handle.write(f"{2 * longest + 64}\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        for chain, record in sorted(expected.items()):
            handle.write(f"chain {chain} {record['group']} {record['length']} {record['inverted']}\n")
        for flop in scan_flops:
            group = "trunk" if flop in trunk else None
            for chain, record in chains.items():
                if group is None and flop in record["flops"]:
                    group = record["group"]
            handle.write(f"flop {flop} {group}\n")
    with open(os.path.join(args.out, "structure_faults.txt"), "w") as handle:
        for fault in faults:
            handle.write(fault + "\n")
    kit_models(args.kit, os.path.join(args.out, "cells.v"))
    print(f"scan: {len(scan_flops)} scan flops, {len(trunk)} on the trunk, {len(faults)} structural faults")


def judge(args):
    faults = []
    with open(os.path.join(args.prepared, "structure_faults.txt")) as handle:
        faults.extend(line.strip() for line in handle if line.strip())
    chains = {}
    flops = {}
    with open(os.path.join(args.prepared, "expected.txt")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "chain":
                chains[int(words[1])] = {"group": int(words[2]), "length": int(words[3]),
                                         "inverted": int(words[4])}
            else:
                flops[words[1]] = words[2]

    inputs = {}
    outputs = {}
    slots = {}
    group_edges = {}
    finished = False
    with open(args.log) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "shift_in" and len(words) == 3:
                inputs[int(words[1])] = words[2]
            elif words[0] == "shift_out" and len(words) == 3:
                outputs[int(words[1])] = words[2]
            elif words[0] == "group_edges" and len(words) == 3:
                group_edges[int(words[1])] = int(words[2])
            elif words[0] == "slot" and len(words) == 4:
                name = re.sub(r"^\S*?\.dut\.", "", words[1])
                name = re.sub(r"\.u_slot_monitor$", "", name)
                slots[plain_monitor(name)] = (int(words[2]), int(words[3]))
            elif words[0] == "scan_shift_done":
                finished = True
    if not finished:
        raise ValueError(f"{args.log}: the simulation did not finish")
    if len(group_edges) != GROUPS:
        raise ValueError(f"{args.log}: edge counts for {len(group_edges)} groups")

    # pattern through every chain
    for chain, record in sorted(chains.items()):
        pattern = inputs.get(chain)
        result = outputs.get(chain)
        if not pattern or not result or len(pattern) != len(result):
            faults.append(f"chain {chain}: no shift record")
            continue
        shifts = len(pattern)
        found = []
        for lag in range(0, shifts - 64):
            for inverted in (0, 1):
                if all(result[k] != "x" and int(result[k]) ^ inverted == int(pattern[k - lag])
                       for k in range(lag, shifts)):
                    found.append((lag + 1, inverted))
        if len(found) != 1:
            faults.append(f"chain {chain}: the pattern does not come out intact "
                          f"({'no' if not found else len(found)} matching lengths)")
            continue
        length, inverted = found[0]
        print(f"scan: chain {chain} measured {length} flops, {'inverted' if inverted else 'true'}")
        if length != record["length"]:
            faults.append(f"chain {chain}: {length} flops measured, {record['length']} in the chain file")
        if inverted != record["inverted"]:
            faults.append(f"chain {chain}: output {'inverted' if inverted else 'true'}, "
                          f"expected {'inverted' if record['inverted'] else 'true'}")

    # every flop's edges in its group's slot
    misplaced = []
    for flop, group in sorted(flops.items()):
        if flop not in slots:
            misplaced.append(f"{flop} has no slot monitor")
            continue
        mask, edges = slots[flop]
        if group == "trunk":
            wanted_mask = (1 << GROUPS) - 1
            wanted_edges = sum(group_edges.values())
        elif group == "None":
            misplaced.append(f"{flop} belongs to no chain")
            continue
        else:
            wanted_mask = 1 << int(group)
            wanted_edges = group_edges[int(group)]
        if mask != wanted_mask or edges != wanted_edges:
            misplaced.append(f"{flop} took {edges} edges in slots {mask:04b}, "
                             f"not {wanted_edges} in {wanted_mask:04b}")
    extra = set(slots) - set(flops)
    if extra:
        misplaced.append(f"{len(extra)} slot monitors on flops that the netlist lacks, "
                         f"such as {sorted(extra)[0]}")
    faults.extend(misplaced[:20])
    if len(misplaced) > 20:
        faults.append(f"{len(misplaced) - 20} more flops out of their slots")
    print(f"scan: {len(slots)} flops watched, {len(misplaced)} out of their slots, "
          f"group edges {', '.join(str(group_edges[g]) for g in range(GROUPS))}")

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"scan shift check: {'passed' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


def plain_monitor(name):
    return name.replace("\\", "").replace(" ", "")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--groups", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--kit", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--break-at", dest="break_at", default="")
    step = sub.add_parser("models")
    step.add_argument("--kit", required=True)
    step.add_argument("--out", required=True)
    step = sub.add_parser("judge")
    step.add_argument("--prepared", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        if args.command == "models":
            kit_models(args.kit, args.out)
            return 0
        return judge(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAULT: {error}")
        print("scan shift check: cannot run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
