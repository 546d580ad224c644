include = ["signoff/mie.limits.toml", "signoff/mie_common.toml"]
design = "design.json"
patience = 3

[vars]
syn = "build/syn"
layout = "build/flow/results/asap7/mie/eco"

[files]
synth = "$syn/mie.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[power]
# Power and drop at full load: the refresh run's closing window of saturated
# demand beside a sweep, where every MAC slot is busy. With seed 1 it opens at
# 366,705 ns and closes at 390,225 ns, and the window keeps clear of both ends.
workload = "test=refresh"
from_ns = 367000
to_ns = 390000
