include = ["signoff/lombok_aqm.limits.toml", "signoff/lombok_aqm.bumps.toml"]
design = "designs/lombok_aqm_eco.json"

# Five whole runs share the machine in make signoff, so every tool gets
# twice its usual time before it is stopped
patience = 2

# Base-1023 ECO: the released top around the changed decision unit
[files]
synth = "build/lombok_aqm/synth/lombok_aqm.v"
def = "build/lombok_aqm/final.def"
gds = "build/eco/lombok_aqm/final.gds"

# Hardened partitions
[[macro]]
name = "aqm_bank"
lef = "build/aqm_bank/views/aqm_bank.lef"
gds = "build/aqm_bank/final.gds"
lib = { slow = "build/aqm_bank/views/aqm_bank_slow.lib", fast = "build/aqm_bank/views/aqm_bank_fast.lib", typical = "build/aqm_bank/views/aqm_bank_typical.lib" }

[[macro]]
name = "aqm_decision"
lef = "build/eco/aqm_decision/views/aqm_decision.lef"
gds = "build/eco/aqm_decision/final.gds"
lib = { slow = "build/eco/aqm_decision/views/aqm_decision_slow.lib", fast = "build/eco/aqm_decision/views/aqm_decision_fast.lib", typical = "build/eco/aqm_decision/views/aqm_decision_typical.lib" }
report = "build/signoff/aqm_decision_eco/report.json"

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

# Core ready, cleared at once by the core reset pin and set only after the
# partitions report ready, so that no port accepts a transfer in reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.core_ready", "u_reset.running"]
modes = ["func"]
reason = "the pin clears core ready asynchronously and core ready gates every ready and decision valid at once; it is set only on a clock edge after the synchronized reset and the partitions' readies are released, which the bench's reset run checks in mid-traffic for each reset alone"

# Scan inputs, static in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en at 0, so the scan inputs stay static and reach only scan inputs of flops and partitions, which take them in the shift mode alone"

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
hold = { scan_en = 0, "aqm_bank/scan_in*" = 0, "aqm_decision/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement; the chains drive each partition's scan inputs in place of the RTL's ties, and functional mode reads them only behind scan_en, so they are held like it"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where a scan chain leaves a partition, open while clk is low, so that the chain holds across the partition's clock skew"

# Byte lanes of the APB address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two byte-select bits of the address are ignored, as the interface table says"

[power]
workload = "test=workload"

# Sweep aging run. The design's bench already lists the twelve runs that
# sign-off takes, so this run stands as a bench of its own, which mutants
# and coverage count and a release does not.
[[extra_bench]]
top = "lombok_aqm_tb"
files = ["build/eco/src/tb/aqm_tb_pkg.sv", "build/eco/src/tb/lombok_aqm_tb.sv"]
plusargs = ["+test=aging"]

# The top's own layout is the released one
[frozen]
start = "build/lombok_aqm/pnr/results/asap7/lombok_aqm/base/6_final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the ECO changes only the inside of the decision unit, which is a macro here, so the top keeps its released ports, netlist and clock tree against the released final netlist; its layout is the released DEF itself, and only its merged GDS takes the new decision unit"
