include = "signoff/aqm_decision.limits.toml"
design = "designs/aqm_decision_eco.json"

# Base-1023 ECO of the narrower revision's decision unit, on its released
# database, with the same netlist change as the base revision's
[files]
synth = "build/eco/aqm_decision/synth/aqm_decision.v"
def = "build/narrow/eco/aqm_decision/final.def"
gds = "build/narrow/eco/aqm_decision/final.gds"

# Profile memories, typical view only
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.v"]

# Register files of the banks, for the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/aqm_decision.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_decision.shift.sdc"]

# Partition ports, half of the period on each side of the pin
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"

# Layout kept from the released database
[frozen]
start = "build/narrow/aqm_decision/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = [
  "_27666_",
  "_27844_",
  "_28027_",
  "_28209_",
  "_28389_",
  "_28390_",
  "_28391_",
  "_28568_",
  "_28751_",
  "_28907_",
  "_28908_",
  "_28909_",
  "remap2266",
  "remap2267",
  "remap2268",
  "remap2269",
  "remap2270",
  "remap2271",
  "remap2272",
  "remap2273",
  "remap2274",
  "remap2275",
  "remap2276",
  "remap2277",
]
reason = "the ECO removes the three gates of each probability unit that only the replaced saturation net needed (eco/find_patch.py prints them) and adds its certain-probability gates to the released routed database, so the ports, pin shapes, outline, clock tree and the place of every released cell stay as released, while the netlist and its logic take the new gates"

# The ECO's own target: at most 100 cells added or resized
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 100
