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
