include = ["signoff/mie_eco.limits.toml", "signoff/mie_common.toml"]
design = "build/eco/src/design.json"
patience = 3

[vars]
syn = "build/eco/syn"
layout = "build/flow/results/asap7/mie/sweep"
base = "build/flow/results/asap7/mie/eco"

[files]
synth = "$syn/mie.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The ECO starts from the final layout of the base and may change wires,
# vias and the connections of spare cells alone.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[power]
# the refresh run's window of saturated demand beside a sweep, as in the
# base configuration; on revision B's bench it opens and closes 25 cycles
# later, after the reads of the neighbouring regions
workload = "test=refresh"
from_ns = 367000
to_ns = 390000

[[goal]]
figure = "bench_sweep_start_cycles"
max = 64

[[goal]]
figure = "bench_sweep_refreshes_ahead"
max = 1
