#!/usr/bin/env python3
"""Spare cell list of a layout after an ECO: the base list with each cell
marked used or free, judged from the layout's nets."""

import argparse
import re
import sys


def def_nets(path):
    """Yield the instance pins of each net in the DEF's NETS section."""
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                text = [stripped]
            elif text:
                text.append(stripped)
            if text and stripped.endswith(";"):
                joined = " ".join(text)
                # routing starts at the first '+'
                head = joined.split(" + ")[0]
                yield re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                text = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="spare_cells.txt of the base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = {}
    lines = []
    with open(args.spares) as handle:
        for line in handle:
            lines.append(line.rstrip("\n"))
            fields = line.split()
            if len(fields) == 4 and fields[0].startswith("spare_"):
                masters[fields[0]] = fields[1]
    if not masters:
        sys.exit(f"spare list: no cells in {args.spares}")

    # A spare is used once an input leaves its cluster's tie nets or, for a
    # gate, its output drives a net. Spare flops drive the next flop of their
    # chain from the start, so only their inputs count.
    used = set()
    seen = set()
    for pins in def_nets(args.def_path):
        instances = {instance for instance, _ in pins}
        tie = any(masters.get(instance, "").startswith("TIE") for instance in instances)
        for instance, pin in pins:
            master = masters.get(instance)
            if master is None or master.startswith("TIE"):
                continue
            seen.add(instance)
            if master.startswith("SDFH"):
                if pin == "D" and not tie:
                    used.add(instance)
            elif pin in ("Y", "GCLK") or not tie:
                used.add(instance)
    missing = [name for name, master in masters.items() if not master.startswith("TIE") and name not in seen]
    if missing:
        sys.exit(f"spare list: {len(missing)} spare cells are on no net of the layout, such as {missing[0]}")

    with open(args.out, "w") as out:
        out.write("# cluster name box (um), then one cell a line: instance, master, origin (um) and use after the ECO\n")
        for line in lines:
            fields = line.split()
            if line.startswith("#"):
                continue
            if len(fields) == 4 and fields[0] in masters:
                status = "used" if fields[0] in used else ("tie" if masters[fields[0]].startswith("TIE") else "free")
                out.write(f"{line} {status}\n")
            else:
                out.write(line + "\n")
    gates = sum(1 for name, master in masters.items() if not master.startswith("TIE"))
    print(f"spare list: {len(used)} of {gates} spare cells used, {gates - len(used)} free")


if __name__ == "__main__":
    main()
