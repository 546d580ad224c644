include = "signoff/mie.limits.toml"
design = "design.json"
patience = 3

[vars]
syn = "build/syn"
layout = "build/flow/results/asap7/mie/eco"

[files]
synth = "$syn/mie.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mie_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mie_capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ring and core crossings: level handshakes through two-stage synchronizers,
# with their data held under the request
[[crossing]]
scheme = "synchroniser"
from = ["u_keys.commit_done", "u_refresh.sweep_taken", "u_ring.clear_request", "u_ring.commit_pending",
  "u_ring.control_request", "u_ring.snapshot_ack", "u_ring.snapshot_request", "u_ring.sweep_level",
  "u_ring.u_sync_clear.sync_stage[1]", "u_ring.u_sync_control.sync_stage[1]"]
reason = "commit, sweep, fault clear, CTRL and status snapshot requests and their acknowledges are levels into mie_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_key[*].key_word", "u_ring.base"]
to = ["u_keys.shadow_key", "u_keys.shadow_base"]
reason = "key and base are held while a commit is pending and taken into the shadow on the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.sweep_region_held"]
to = ["u_slot.s1_region"]
reason = "the sweep region is held under the sweep level and read once the synchronized sweep request has started the sweep"

[[crossing]]
scheme = "qualified"
from = ["u_ring.control_held"]
to = ["u_ring.enable", "u_ring.irq_enable"]
reason = "CTRL is held under its request and loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_snapshot"]
to = ["u_ring.ring_snapshot"]
reason = "the core's status snapshot is held until its acknowledge, whose synchronized copy gates the ring's capture"

[power]
# Power and drop at full load: the refresh run's closing window of saturated
# demand beside a sweep, where every MAC slot is busy. With seed 1 it opens at
# 366,705 ns and closes at 390,225 ns, and the window keeps clear of both ends.
workload = "test=refresh"
from_ns = 367000
to_ns = 390000

# Bumps on a 50 um checkerboard from 25 um inside the lower-left corner,
# VDD first. Each feeds the two M9 straps of its net under its 20 um pad,
# 4 and 8.5 um off the bump centre, at three points each.
sources.VDD = [
  ["M9", 21.0, 17.0], ["M9", 21.0, 25.0], ["M9", 21.0, 33.0],
  ["M9", 33.5, 17.0], ["M9", 33.5, 25.0], ["M9", 33.5, 33.0],
  ["M9", 121.0, 17.0], ["M9", 121.0, 25.0], ["M9", 121.0, 33.0],
  ["M9", 133.5, 17.0], ["M9", 133.5, 25.0], ["M9", 133.5, 33.0],
  ["M9", 221.0, 17.0], ["M9", 221.0, 25.0], ["M9", 221.0, 33.0],
  ["M9", 233.5, 17.0], ["M9", 233.5, 25.0], ["M9", 233.5, 33.0],
  ["M9", 71.0, 67.0], ["M9", 71.0, 75.0], ["M9", 71.0, 83.0],
  ["M9", 83.5, 67.0], ["M9", 83.5, 75.0], ["M9", 83.5, 83.0],
  ["M9", 171.0, 67.0], ["M9", 171.0, 75.0], ["M9", 171.0, 83.0],
  ["M9", 183.5, 67.0], ["M9", 183.5, 75.0], ["M9", 183.5, 83.0],
  ["M9", 21.0, 117.0], ["M9", 21.0, 125.0], ["M9", 21.0, 133.0],
  ["M9", 33.5, 117.0], ["M9", 33.5, 125.0], ["M9", 33.5, 133.0],
  ["M9", 121.0, 117.0], ["M9", 121.0, 125.0], ["M9", 121.0, 133.0],
  ["M9", 133.5, 117.0], ["M9", 133.5, 125.0], ["M9", 133.5, 133.0],
  ["M9", 221.0, 117.0], ["M9", 221.0, 125.0], ["M9", 221.0, 133.0],
  ["M9", 233.5, 117.0], ["M9", 233.5, 125.0], ["M9", 233.5, 133.0],
]
sources.VSS = [
  ["M9", 79.0, 17.0], ["M9", 79.0, 25.0], ["M9", 79.0, 33.0],
  ["M9", 66.5, 17.0], ["M9", 66.5, 25.0], ["M9", 66.5, 33.0],
  ["M9", 179.0, 17.0], ["M9", 179.0, 25.0], ["M9", 179.0, 33.0],
  ["M9", 166.5, 17.0], ["M9", 166.5, 25.0], ["M9", 166.5, 33.0],
  ["M9", 29.0, 67.0], ["M9", 29.0, 75.0], ["M9", 29.0, 83.0],
  ["M9", 16.5, 67.0], ["M9", 16.5, 75.0], ["M9", 16.5, 83.0],
  ["M9", 129.0, 67.0], ["M9", 129.0, 75.0], ["M9", 129.0, 83.0],
  ["M9", 116.5, 67.0], ["M9", 116.5, 75.0], ["M9", 116.5, 83.0],
  ["M9", 229.0, 67.0], ["M9", 229.0, 75.0], ["M9", 229.0, 83.0],
  ["M9", 216.5, 67.0], ["M9", 216.5, 75.0], ["M9", 216.5, 83.0],
  ["M9", 79.0, 117.0], ["M9", 79.0, 125.0], ["M9", 79.0, 133.0],
  ["M9", 66.5, 117.0], ["M9", 66.5, 125.0], ["M9", 66.5, 133.0],
  ["M9", 179.0, 117.0], ["M9", 179.0, 125.0], ["M9", 179.0, 133.0],
  ["M9", 166.5, 117.0], ["M9", 166.5, 125.0], ["M9", 166.5, 133.0],
]
