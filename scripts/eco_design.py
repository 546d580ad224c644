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


def tests_of(run):
    for word in run.split():
        if word.startswith("+test="):
            return word[len("+test="):].split("+")
    return []


# A run that joins tests with + takes the place of the frozen runs among them, and any other
# run of the bench patch comes after the frozen ones.
frozen = list(bench["plusargs"])
frozen_test = {}
for run in frozen:
    names = tests_of(run)
    if run.split() != ["+test=" + name for name in names] or len(names) != 1:
        raise SystemExit(f"eco_design: the frozen run {run} is not a single +test= argument")
    frozen_test[names[0]] = run

with open(args.runs) as handle:
    added = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
runs = list(frozen)
for run in added:
    if run in frozen:
        raise SystemExit(f"eco_design: {run} is already a run of the frozen bench")
    joined = [frozen_test[name] for name in tests_of(run) if name in frozen_test]
    if not joined:
        runs.append(run)
        continue
    if len(run.split()) != 1:
        raise SystemExit(f"eco_design: {run} joins frozen runs, so it takes no argument besides +test=")
    if len(set(joined)) != len(joined):
        raise SystemExit(f"eco_design: {run} names a frozen run twice")
    for old in joined:
        if old not in runs:
            raise SystemExit(f"eco_design: {old} is joined into more than one run")
    runs[runs.index(joined[0])] = run
    for old in joined[1:]:
        runs.remove(old)

# every frozen test still runs, exactly once
for name, run in frozen_test.items():
    count = sum(tests_of(other).count(name) for other in runs)
    if count != 1:
        raise SystemExit(f"eco_design: the frozen run {run} is run {count} times, expected once")
bench["plusargs"] = runs

print(json.dumps(design, indent=2))
