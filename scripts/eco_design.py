#!/usr/bin/env python3
"""Write the design file of the ECO revision from the frozen one."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--sources", required=True)
parser.add_argument("--runs", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# sources and bench come from the patched copies
prefix = args.sources.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]

# the bench patch adds its runs after the frozen ones
with open(args.runs) as handle:
    added = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
for run in added:
    if run in bench["plusargs"]:
        raise SystemExit(f"eco_design: {run} is already a run of the frozen bench")
    bench["plusargs"].append(run)

print(json.dumps(design, indent=2))
