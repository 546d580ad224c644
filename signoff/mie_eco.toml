include = ["signoff/mie_eco.limits.toml", "signoff/mie_common.toml"]
design = "build/eco/src/design.json"
patience = 3

[vars]
syn = "build/eco/syn"
layout = "build/flow/results/asap7/mie/sweep"
