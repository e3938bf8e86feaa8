include = ["signoff/lombok_aqm.limits.toml", "signoff/lombok_aqm.bumps.toml"]
design = "designs/lombok_aqm.json"

[files]
synth = "build/lombok_aqm/synth/lombok_aqm.v"
def = "build/lombok_aqm/final.def"
gds = "build/lombok_aqm/final.gds"

# Hardened partitions
[[macro]]
name = "aqm_bank"
lef = "build/aqm_bank/views/aqm_bank.lef"
gds = "build/aqm_bank/final.gds"
lib = { slow = "build/aqm_bank/views/aqm_bank_slow.lib", fast = "build/aqm_bank/views/aqm_bank_fast.lib" }

[[macro]]
name = "aqm_decision"
lef = "build/aqm_decision/views/aqm_decision.lef"
gds = "build/aqm_decision/final.gds"
lib = { slow = "build/aqm_decision/views/aqm_decision_slow.lib", fast = "build/aqm_decision/views/aqm_decision_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/lombok_aqm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lombok_aqm.shift.sdc"]

# Every port in shift mode, 40% of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Resets, functional mode only, since shift holds both inactive
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two-stage synchronizers"

# APB bridge handshake and the core-ready level
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_pclk.bridge_req", "u_apb_core.bridge_ack", "u_reset.core_ready"]
reason = "four-phase request and acknowledge, and the core-ready level, each through a two-flop synchronizer"

# APB bridge command and response
[[crossing]]
scheme = "qualified"
from = ["u_apb_pclk.bridge_write", "u_apb_pclk.bridge_addr", "u_apb_pclk.bridge_wdata", "u_apb_core.bridge_rdata", "u_apb_core.bridge_error"]
reason = "held stable while the request or acknowledge is high, and taken only behind the synchronized handshake"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"
