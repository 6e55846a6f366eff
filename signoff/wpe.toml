include = "signoff/wpe.limits.toml"
design = "design.json"

[vars]
layout = "build/wpe"

[files]
synth = "$layout/synth/wpe.v"
def = "$layout/11_eco.def"
gds = "$layout/11_eco.gds"

# release 1.3 is a new layout in the slot of releases 1.1 and 1.2
[frozen]
start = "flow/release_1_1_slot.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block replaces release 1.1 in the same place of the SoC, so its outline, ports and pins stay"

[[mode]]
name = "func"
sdc = ["constraints/wpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpe_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.cfg_ack", "u_core_cfg.cfg_need", "u_core_status.st_req", "u_ring.u_cfg_send.cfg_req", "u_ring.u_status_receive.st_ack"]
reason = "request, acknowledge and need levels of the four-phase configuration and status crossings, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cfg_send.cfg_bundle"]
to = ["u_core_cfg.cfg_next"]
reason = "configuration bundle held stable by the ring domain while its request is high, sampled under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.st_bundle"]
to = ["u_ring.u_status_receive.st_block_max", "u_ring.u_status_receive.st_end_cycles", "u_ring.u_status_receive.st_frame", "u_ring.u_status_receive.st_match_cycles"]
reason = "status bundle held stable by the core domain while its request is high, sampled under the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset input enters two-stage synchronizers in the domains it resets; ring_rst_n also enters one in the core domain, which empties the port buffers with the core reset and holds off the configuration receiver"

# release 1.2's targets, which release 1.3 keeps with its spares: the logic's 55.8 mW of release 1.1 down by
# 15% with the macros' 88.7 mW unchanged, cell area 2.5% below release 1.1's 18,570.8 um2, and a setup margin
# kept at SS in both modes
[[goal]]
figure = "power_mw"
max = 136.0

[[goal]]
figure = "cell_area_um2"
max = 18100

[[goal]]
figure = "setup_slack_ns"
min = 0.010
