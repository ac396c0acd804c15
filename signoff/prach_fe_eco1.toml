# ECO 1 on release 1.1: SAT_HELD and REVISION on spare cells, metal and vias only
include = "signoff/prach_fe.limits.toml"
name = "prach_fe-eco1"
design = "build/eco1/source/design.json"

[files]
synth = "build/eco1/synth/prach_fe.v"
def = "build/eco1/flow/eco1/prach_fe.def"
gds = "build/eco1/flow/eco1/prach_fe.gds"

# the release 1.1 layout, rebuilt from the frozen sources
[frozen]
start = "build/flow/eco/prach_fe.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# configuration handshakes between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring/commit_req*", "u_cfg_ring/status_ack*", "u_cfg_sync/commit_ack*", "u_cfg_sync/status_req*"]
reason = "request and acknowledge levels of the two four-phase handshakes, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring/staged_settings*", "u_cfg_sync/status_data*"]
reason = "the staged settings and the status word hold still while their request is high, and are loaded only behind the synchronized request"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by its reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode reset_sync hands the pins straight to the logic, and the tester drives them against their own clocks"
